# expect: nets have no guides to route from
# the ECO route on the power grid database, whose nets have neither wires nor guides
source flow/eco_route.tcl
