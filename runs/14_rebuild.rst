Run 14: the base rebuilt from an empty build folder, stray clock routes, and the ECO route's second crash
==========================================================================================================

Run 14 rebuilt the base revision with ``make gds`` from commit ffe8355 on a new host, from an empty build
folder: synthesis to detailed routing and the ECO, with run 13's scripts (run 12's cloned port clock gates
and scan order, run 10's grid with the narrow M9 straps). Run 13, started on the previous host, had stopped
in global route when that session ended, and its stage databases were lost with the host, so run 14 repeats
it. Stages ran on four threads, detailed routing on twelve.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures (flow's own reports)
   * - synthesis to detailed placement
     - 9 min
     - 56,146 synthesized cells
   * - clock tree, scan order
     - 7 min
     - port registers -29.2 to +37.1 ps of the mean arrival at SS on placement estimates; worst clock slew
       45.0 ps at SS; 16 chains of 645 to 646 flops, ends within 18.9 ps of the mean arrival
   * - repair, hold repair
     - 4 min
     - setup +7.4 ps at SS; hold +14.9 ps at FF; 69,323 cells, 16,689 um2 (52%)
   * - global route
     - 31 min
     - 0 overflow after 24 extra iterations; after repair setup -7.9 ps at SS (one endpoint), hold +0.8 ps at
       FF, 70,843 cells, 16,873 um2 (52%)
   * - detailed route
     - 68 min
     - markers 18,464, 1,810, 923, 19, 1, 1, 0; 614,654 um of wire, 709,012 vias, peak 30.9 GB
   * - ECO
     - 2 min
     - on its own extraction before repair: setup -2.2 ps at SS, hold +1.8 ps at FF; repair: 93 slew and 1
       capacitance pins (with the flow's 25% and 10% margins), 90 buffers in 88 nets, 5 cells resized, no
       setup miss left, 36 hold buffers on 56 endpoints; 151 new or resized cells, 288 nets to route
   * - ECO route
     - 67 min
     - crashed (exit 139) at 31 GB with 289 nets to route

The host was faster than the previous one: detailed routing took 68 minutes on twelve threads, against 159
minutes in run 10.

Port registers and stray clock routes
-------------------------------------

``check_port_clocks`` read the port registers on three sets of parasitics of the same design:

.. list-table::
   :header-rows: 1

   * - Database, parasitics
     - ``cl_`` registers at SS
     - at FF
   * - global route, placement estimates
     - 36.1 ps
     - 24.7 ps
   * - global route, estimates from the global routes
     - 85.5 ps
     - 70.7 ps
   * - detailed route, the ECO's extraction
     - 102.7 ps
     - 81.8 ps

The sign-off of the database finished without the ECO (below) read the same 102.7 ps at SS, on
``g_cluster[1].u_port.cl_data[110]``, with 250 of 2,140 port registers over 58.8 ps. The tree was balanced
on placement estimates, and the global route had taken some clock nets far off their way. On the late
registers' clock path, ``delaybuf_19_clk`` took 95.2 ps at SS on global-route estimates against 27.2 ps on
placement estimates, because its input net ``delaynet_20_clk`` (a driver at x 124 um and loads at x 98 and
145 um, all near y 141 um) was routed up to y 207 um and back: 236 um of gcells for a 50 um box. Ten clock
nets had guides reaching more than 10 um beyond their pins' box, up to 69 um; they lie at the east band's
macro channel, where the congestion iterations (24 rounds) had rerouted them and never brought them back.
The detailed route follows the guides, so the extracted figure came out worse still.

The router reroutes a net in an incremental round only when its pins move: a trial that only disconnected
and reconnected a pin rerouted none. Handing each stray net to it as a new net, with the same pins, name and
rule, rerouted all of them straight on the finished congestion with no overflow, and brought the
global-route estimate from 85.5 to 35.9 ps at SS (trial on run 14's hold-repaired database). That is now
part of ``flow/global_route.tcl``, after the first route and again after the repair (commits 1043559 and
23c11ec). The new nets leave the parasitics estimator with nets marked invalid, and the next repair stopped
with ``EST-0104`` on ``tpr_wb``'s global route until parasitics were estimated from placement once after the
reroute.

The ECO route's crash
---------------------

With the guides of every net that kept its wires cleared (commit 553361a), the ECO route read 289 nets to
route, then ran 67 minutes at 31 GB on four threads and ended with a segmentation fault. The log had been
buffered and ends in the router's guide set-up, so the crash's place is not known. The router has no
incremental mode, and each of three ways of routing only the ECO's nets has now crashed or gone wrong
(run 09, run 10, run 14). The ECO route now takes every wire out and routes the whole block again from its
guides, with the detailed route's settings and threads (commit d162731); on this host that costs about as
much as the detailed route.

Sign-off of the routed database without the ECO
-----------------------------------------------

To read every other class on this tree and grid, the detailed-route database was finished without the ECO
(``build/tpr14n``, by a hand script outside the repository: ``flow/finish.tcl`` and ``flow/gds.py`` on the
detailed-route database) and signed off whole with ``signoff run signoff/tpr.toml -D build=build/tpr14n``:

.. list-table::
   :header-rows: 1

   * - Class
     - Run 10 (sign-off)
     - Run 14 without the ECO (sign-off)
   * - setup, SS
     - -14.3 ps, 1 endpoint
     - -2.2 ps, 2 endpoints (``g_cluster[5].u_port.owed_count[1]`` to ``g_cluster[6].u_port.owed_slot[7]``)
   * - hold
     - +1.7 ps at FF
     - -1.4 ps at FF in shift mode on 1 endpoint (``s_axil_aresetn`` to ``axil_rst_n``); functional mode passes
   * - data slew
     - 19 pins at SS, 4 at TT, 4 at FF
     - 14 pins at SS (worst 720 ps on ``_66758_/A1``), 6 at TT, 3 at FF
   * - capacitance
     - pass
     - 1 pin, 46.24 fF against 46.08 fF (``u_const_store.g_pair[1].bank_data[56]``, the driver of the worst
       slew net)
   * - clock slew at TT
     - 65.6 ps on 9 pins
     - 63.6 ps on 7 pins (``g_cluster[1].u_port.head_cost[7]``), on a leaf net of the ``head_clk`` gate that
       the global route had also taken off its way
   * - port registers at SS, TT, FF
     - 73.2, 66.4, 62.1 ps
     - 102.7, 89.4, 81.8 ps
   * - static IR drop
     - 2.56% VDD, 2.91% VSS
     - 2.26% VDD, 2.73% VSS
   * - DRC, LVS, equivalence, routing, grid, gate-level simulation
     - pass
     - pass
   * - power, cell area, wire
     - 137.65 mW, 9,748.7 um2, 599,466 um
     - 139.94 mW, 9,749.5 um2, 614,654 um

The verdict was ``SIGNOFF FAIL`` (25 passed; slack, electrical and record failed; clocks open). The record
check failed only on the wire length, 2.5% above run 10's recorded figure.

The worst slew net (``_03945_``) is driven by a scan flop's ``QN`` at x 116 um and reaches loads 50 um away;
the ECO's repair took it among its 93 pins. The shift-mode hold miss is on a register that the flow's
multi-corner sessions cannot time: ``axil_rst_n`` is behind a clock gate that OpenSTA passes no edge through
with its enable held, and the hold repair's fast-corner session timed the port only on ``axi_clk`` in the
functional mode, whose budget differs from the shift mode's (0 ps at the mean arrival of ``clk``).

Not run
-------

The ECO's route did not finish, so run 14 has no ECO database, no final database from the scripts and no
``check_port_clocks``, scan-shift or cell check on a final netlist. Run 15 takes the stray-route fix and the
new ECO route.
