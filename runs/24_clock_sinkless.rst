Run 24: clock buffers without sinks removed in the tree stage
==============================================================

Release 1.0 (run 23) left buffers on the clock tree that drive nothing: 48 in ``tpr`` (30 leaf buffers, 17
delay buffers and one wire buffer) and 54 in ``tpr_wb``. Each still loads its parent net. The flow now
removes them in the tree stage, and the finishing stage stops on any pin over its slew or capacitance limit
on extracted wires. This run takes both revisions from the tree stage to global route, and ``tpr`` on to
sign-off.

Cause
-----

The tree stage clones every clock gate of the port registers and then moves each clone's clock pin to the
tap whose arrival suits its registers (292 taps moved in ``tpr``). A clone that was the only sink of a leaf
buffer, or the last stage of a delay chain, leaves that buffer with nothing to drive. The tree builder's
buffers stay where they were placed, so the leaf's parent net carries the empty buffer's pin and wire.

Change
------

- ``flow/cts.tcl``: once the clones have their taps, every single-input driver of a clock net with no sink
  and no port is removed with its net, and the search repeats until none is left, so that a parent emptied
  in turn goes too.
- ``flow/cts.tcl``: ``global_connect`` after each ``repair_clock_nets``. The first trial stopped in the
  scan-order stage's supply check on two wire buffers from the second ``repair_clock_nets``:

  .. code-block:: text

     supply pin wire11233/VDD not on VDD
     supply pin wire11233/VSS not on VSS
     FAIL: 4 of 139488 supply pins unconnected

  Before this change those buffers were connected only by the ``global_connect`` that follows a change in
  the port-register balancing. In run 23 that balancing strengthened 12 drivers. With the empty buffers
  gone it changed nothing, so the connection never came.
- ``flow/eco.tcl``, ``flow/eco_hold.tcl``: the incremental global route that closes each ECO pass reports
  congestion instead of stopping. The first ECO of this run stopped there in the hold pass, after 498 new or
  resized cells and 942 nets unrouted (run 23: 508 and 962):

  .. code-block:: text

     [ERROR GRT-0116] Global routing finished with congestion.

  The same pass run again with ``-allow_congestion`` showed a total overflow of 2, on one M3 gcell
  (``M3 401539 2922 0.73% 0 / 1 / 2``). The ECO route takes out every wire and routes the whole block again
  from the guides, so its detailed routing meets such a gcell as it meets the first global route's, and the
  routed result is judged by the route stage and by sign-off.
- ``flow/finish.tcl``: the routed and extracted nets are judged against their Liberty slew and capacitance
  limits at SS, TT and FF, and the stage fails on any pin over a limit. The new case
  ``tests/cases/flow_checks/slew_over_limit.tcl`` is rejected with "pins over their slew limit". On the
  ECO-route databases of run 23 the stage passed for both revisions ("finish: no pin over its slew or
  capacitance limit at slow, typical, fast").

The run started from run 23's placed databases. The stages before the clock tree were not rerun, because
their inputs are unchanged.

Tree stage and global route
---------------------------

.. code-block:: text

   tpr     cts: 57 clock buffers without sinks removed
           cts: port registers from -28.7 to +29.0 ps of the mean arrival at the slow corner
   tpr_wb  cts: 60 clock buffers without sinks removed
           cts: port registers from -23.9 to +44.6 ps of the mean arrival at the slow corner

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tpr`` run 23
     - ``tpr`` run 24
     - ``tpr_wb`` run 23
     - ``tpr_wb`` run 24
   * - Clock buffers without sinks after the tree
     - 48
     - 0
     - 54
     - 0
   * - Port registers about the mean arrival, tree stage, SS
     - -29.2 to +37.1 ps
     - -28.7 to +29.0 ps
     - -29.8 to +44.4 ps
     - -23.9 to +44.6 ps
   * - Setup at SS after repair
     - +7.4 ps
     - +9.9 ps
     - +10.3 ps
     - +10.3 ps
   * - Hold buffers at repair, hold repair and global route
     - 942, 811, 162
     - 986, 791, 131
     - 3,360, 856, 218
     - 3,343, 858, 209
   * - Setup at SS after repair on global routes
     - +13.0 ps
     - +5.5 ps
     - -2.6 ps
     - +10.1 ps
   * - Hold at FF after repair on global routes
     - -12.9 ps
     - +7.0 ps
     - +14.5 ps
     - +11.2 ps
   * - Port registers about the mean arrival at global route, SS (``check_port_clocks``)
     - 36.1 ps
     - 28.2 ps
     - 42.8 ps
     - 42.9 ps
   * - Overflow, wire length at global route
     - 0, 744,666 um
     - 0, 743,868 um
     - 0, 864,454 um
     - 0, 863,067 um
   * - Design area at global route
     - 16,789 um2
     - 16,758 um2
     - 18,682 um2
     - 18,663 um2

The figures at global route are on estimated parasitics. ``check_port_clocks`` read the two global-route
databases of each revision with placement estimates, so its figures compare the runs and are not the
sign-off's. In ``tpr`` the latest port registers come 7.9 ps nearer the mean arrival. In ``tpr_wb`` the
latest registers are elsewhere and did not move.

ECO hold pass at two corners
----------------------------

The detailed route of ``tpr`` went from 18,303 markers to 0 in seven iterations (run 23: 18,250 to 0 in
five). After the ECO and its route, the finishing stage read setup at SS 9.0 ps short:

.. code-block:: text

   == routed and extracted
   slow setup worst slack -9.0
   fast hold worst slack 9.6

   reports/final_paths.rpt (slow, axi_clk), s_axil_araddr[0] to u_axil_regs.s_axil_rdata[21]:
     8.06  157.27  127.64 2415.08 ^ hold18264/Y (HB4xp67_ASAP7_75t_L)
     0.80   28.83   84.97 2530.02 v hold18265/Y (HB4xp67_ASAP7_75t_L)
     0.97   31.05   81.71 2651.18 v hold18571/Y (HB4xp67_ASAP7_75t_L)
     0.80   28.92   83.08 2734.25 v hold18266/Y (HB4xp67_ASAP7_75t_L)

The four delay cells came from the ECO's hold pass, which ran with the slow and the fast corner loaded. With
both loaded, ``axi_clk`` takes the slow corner's latency up to its clock gate at the fast corner too, which
makes hold into ``axi_clk`` registers look worse than it is. The same endpoint timed on the final database
with the fast corner alone has 213.7 ps of hold slack through the four cells. The sign-off run started on
this database was stopped, and the hold pass now runs at the fast corner alone, as the hold stage before
routing already does. The pass then found 81 endpoints at up to -31.3 ps and inserted 14 hold buffers
(58 before, with 498 new or resized cells against 106 nets now routed again).

Sign-off of tpr
---------------

With the hold pass at FF alone, the ECO route went from 18,390 markers to 0 in seven iterations, and the
finishing stage read setup +10.3 ps at SS and hold +8.9 ps at FF, with no pin over its slew or capacitance
limit at any corner. ``make signoff-tpr SIGNOFF_RECORD=tpr`` then ran the whole sign-off and the own checks on
that database:

.. code-block:: text

   SIGNOFF PASS tpr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   slack/setup/func/SS: 0.010339 ns (at least 0), g_cluster[5].u_port.owed_count[0]$_SDFF_PN0_/QN to g_cluster[6].u_port.owed_slot[17]$_DFFE_PP_/D
   clocks/port_skew/func/SS/clk: 0.040585 ns (at most 0.0588), g_cluster[0].u_port.cl_data[131]$_SDFF_PP0_/CLK at 0.4516, mean 0.411
   check_cells: pass slvt_share_pct 2.0 utilization_pct 51.8
   check_port_clocks: pass port_clock_offset_ps 40.6

.. list-table::
   :header-rows: 1

   * - ``tpr``, sign-off
     - Run 23 (release 1.0)
     - Run 24
   * - Setup at SS
     - +7.5 ps, into a constant-store macro's address through two hold buffers
     - +10.3 ps, between two cluster ports, no hold buffer on the path
   * - Hold at FF
     - +6.7 ps
     - +8.9 ps
   * - Port registers about the mean arrival, SS, TT, FF
     - 55.4, 45.0, 38.7 ps
     - 40.6, 33.1, 28.6 ps
   * - Worst data slew at SS
     - 252.9 ps
     - 284.5 ps
   * - Clock slew at TT
     - 48.8 ps
     - 48.9 ps
   * - IR drop, VDD and VSS
     - 2.26%, 2.72%
     - 2.26%, 2.72%
   * - Cell area, utilization (``check_cells``)
     - 9,725.6 um2, 52.1%
     - 9,647.4 um2, 51.8%
   * - Power, wire length
     - 139.8 mW, 610,526 um
     - 139.5 mW, 608,018 um
   * - Clock buffers without sinks
     - 48
     - 0

Every figure is an estimate, since it rests on the SRAM macros' typical-only views. The run recorded its
figures in ``signoff.csv`` for ``tpr``, which is why its record check reads not applicable. The worktree in
which it ran had no locked limits beside it, so the lock check read not applicable too. The locked limits
were compared on the committed ``signoff/`` separately with ``signoff lock`` (LOCK PASS). The views built from
this database passed ``check_views``. The own checks passed: 16 chains shift through, no unknown control
output, SLVT 2.0%, no shape on a top M7 track and no signal on M8 or M9.

The layout picture is ``img/tpr_run24_routed.png``.

Not run
-------

- ``tpr_wb`` was taken to global route only. Its routed database, views and sign-off are still run 23's,
  made by the flow of release 1.0, with 54 clock buffers that drive nothing.
- No ``signoff run --release`` was made on this database, and release 1.0 stays on commit b41200a.
