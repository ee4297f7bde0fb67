# expect: chain 0 breaks after 0 flops
# the scan-order stage on the power grid database, whose flops are neither swapped nor stitched
source flow/scan_order.tcl
