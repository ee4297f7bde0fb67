Runs
====

One row per run that decided something. Slack figures are in ps at the slow corner (SS, 0.63 V, 100 C) with
5% OCV and 35 ps setup uncertainty unless stated. Hold is the worst hold slack at the fast corner. Every
figure rests on the typical-only SRAM views and is an estimate. A dash means the stage was not reached or
the figure was not taken.

.. list-table::
   :header-rows: 1
   :widths: 6 22 12 9 10 9 9 8 15

   * - Run
     - Netlist and outline
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area um2 (utilization)
   * - 01
     - first full netlist, core 146 x 191 um
     - global placement
     - --
     - --
     - --
     - --
     - --
     - 2,070,532 buffers inserted
   * - 02
     - trial netlist, core 146 x 191 um
     - detailed placement
     - +47
     - 0
     - --
     - 0 (trial route)
     - --
     - 15,270 (55.4%)
   * - 03
     - trial netlist, core 146 x 191 um
     - hold repair
     - +13
     - 0
     - +14.6
     - --
     - --
     - 17,282 (62%)
   * - 04
     - trial netlist, core 160 x 209 um
     - hold repair
     - -19.5
     - -19.5
     - +15.0
     - --
     - --
     - 16,735 (50%)
   * - 05
     - trial netlist, core 160 x 209 um
     - global route
     - +10.7
     - 0
     - +12.4
     - 0
     - --
     - 16,775 (50%)
   * - 06
     - trial netlist, core 160 x 209 um
     - detailed route (database lost)
     - --
     - --
     - --
     - 0
     - 2 router markers
     - 16,775 (50%)
   * - 07
     - trial netlist, core 160 x 209 um, scratch clock-tree script
     - finish and GDS
     - +17.5
     - 0
     - -5.8
     - 0
     - 2 router markers
     - 16,854 (50%)
   * - 08
     - trial netlist, core 160 x 209 um, RTL freeze
     - finish, GDS and the whole sign-off
     - +9.2
     - 0
     - -7.0
     - 0
     - 0 router markers
     - 17,235 (51.6%)
   * - 09
     - run 08 routed database, ECO of 43 cells
     - ECO route (crashed)
     - --
     - --
     - --
     - --
     - --
     - 17,238 (51.6%)
   * - 10
     - ``SUB_LANES`` 2, die 161.568 x 210.060 um
     - detailed route; ECO route crashed; finished without the ECO
     - -14.3 (routed, extracted)
     - -14.3
     - +1.7
     - 0
     - 0 router markers
     - 16,872 (52%)
   * - 11
     - ``tpr_wb``, run 10 outline and pins
     - global route
     - -15.9 (global route)
     - -96.7
     - +12.2
     - 0
     - --
     - 18,788 (58%)
   * - 12
     - cloned port clock gates, scan order, third grid
     - global route failed, 81 overflows
     - +7.4 (repair)
     - 0
     - +14.9
     - 81
     - --
     - 16,689 (52%)
   * - 13
     - run 12's tree and scan order, run 10's grid with narrow M9 straps
     - stopped in global route at a session's end; its databases were lost with the host
     - --
     - --
     - --
     - --
     - --
     - --
   * - 14
     - as run 13, rebuilt from an empty build folder
     - detailed route; ECO route crashed; sign-off without the ECO
     - -2.2 (routed, extracted)
     - -2.3
     - +1.8 (functional), -1.4 in shift mode
     - 0
     - 0 router markers
     - 16,873 (52%)
   * - 15
     - as run 14, stray clock routes routed again, ECO hold pass, whole ECO route
     - finish, GDS, views and the whole sign-off (SIGNOFF PASS)
     - +7.5 (routed, extracted)
     - 0
     - +6.7
     - 0
     - 0 router markers
     - 16,849 (52%)
   * - 16
     - ``tpr_wb``, base outline and pins, current scripts
     - ECO hold pass
     - +6.3 (extracted, after the hold pass)
     - 0
     - +10.1
     - 0
     - 0 (detailed route)
     - 18,753 (58%)
   * - 17
     - release run, both revisions from a clean clone of c1027c8
     - sign-off: ``tpr`` PASS, ``tpr_wb`` FAIL (slew, structure)
     - +7.5 (``tpr``), +4.3 (``tpr_wb``)
     - 0
     - +6.7, +9.9
     - 0
     - 0
     - 16,654 (52.1%), 18,559 (58.0%)
   * - 18
     - ``tpr_wb``, two exact restructurings of the weighted pick
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - -112 um2 of cells, flat synthesis
   * - 19
     - as run 17, ECO buffers nets left over the slew limit (54770da)
     - ECO to sign-off: ``tpr`` PASS, ``tpr_wb`` FAIL only on its spent pending row
     - +7.5 (``tpr``), +4.9 (``tpr_wb``)
     - 0
     - +6.7, +10.1
     - 0
     - 0
     - 16,654 (52.1%), 18,559 (58.0%)
   * - 20
     - ``tpr_wb``, synthesis's buffers removed before placement
     - hold repair
     - +12.4 (placement estimates)
     - 0
     - +15.0
     - --
     - --
     - 18,369 (57.4%)
   * - 21
     - ``tpr_wb``, logic mapped for area
     - repair, stopped by its time-out
     - -150.7 (placement estimates)
     - -29,897
     - --
     - --
     - --
     - 16,017 (50.1%), after detailed placement
   * - 22
     - both revisions from a clean clone of b41200a
     - ``tpr``'s sign-off, stopped after its ``equiv`` group; build folder lost with the host
     - --
     - --
     - --
     - --
     - --
     - final DEF of each revision byte-identical to run 19's
   * - 23
     - both revisions from a clean clone of b41200a, on a new host
     - sign-off and release bars: ``tpr`` PASS, ``tpr_wb`` PASS (release 1.0)
     - +7.5 (``tpr``), +4.9 (``tpr_wb``)
     - 0
     - +6.7, +10.1
     - 0
     - 0
     - 16,654 (52.1%), 18,559 (58.0%)
   * - 24
     - as run 23, clock buffers without sinks removed, ECO hold pass at FF alone
     - ``tpr``: sign-off PASS; ``tpr_wb``: global route
     - +10.3 (``tpr``); +10.1 (``tpr_wb``, global-route estimate)
     - 0
     - +8.9 (``tpr``)
     - 0
     - 0 (``tpr``)
     - 16,576 (51.8%) (``tpr``)
   * - 25
     - ``tpr_wb`` from run 24's global route; ECO timed on global routes, read again after each hold repair, hold misses mended at their pins
     - ``tpr_wb``: sign-off PASS, ``check_cells`` and ``check_model`` fail
     - +9.0 (``tpr_wb``); -18.7 after the first ECO
     - 0
     - +9.4 (``tpr_wb``)
     - 0
     - 0
     - 18,488 (57.7%) (``tpr_wb``)
   * - 26
     - both revisions from synthesis on a new host; ECO route of the changed nets alone (crashed), views timed before the model
     - both: sign-off PASS and release bars passed (release 1.1); ``tpr_wb``'s ``check_cells`` fails
     - +13.5 (``tpr``); +9.0 (``tpr_wb``)
     - 0
     - +7.9 (``tpr``); +9.4 (``tpr_wb``)
     - 0
     - 0
     - 16,588 (51.9%) (``tpr``); 18,488 (57.7%) (``tpr_wb``)
   * - 27
     - ``tpr`` from run 26's detailed route; ECO extraction in a session of its own, ECO route of the changed nets alone
     - ``tpr``: ECO route of the changed nets stopped (``DRT-1231``) in its third iteration; whole-block ECO route and finishing equal to run 26
     - +13.5 (finishing)
     - --
     - +7.9 (finishing)
     - --
     - 1,985 markers when it stopped; 0 in the whole route
     - as run 26 (``tpr``)
   * - 28
     - RTL fixes at the ports (AXI4-Lite reset, ``tpr_wb``'s scaled load), both revisions from synthesis
     - sign-off: ``tpr`` SIGNOFF PASS; ``tpr_wb`` fails ``clocks`` (port registers 67.3 ps, clock slew 60.5 ps)
     - ``tpr`` +21.3, ``tpr_wb`` +7.3 (finishing)
     - 0
     - ``tpr`` +9.6, ``tpr_wb`` +9.4 (finishing)
     - 0 (global route, both)
     - 0 (both)
     - ``tpr`` 51.9%, ``tpr_wb`` 59.0% (``check_cells``)
   * - 29
     - intake reset fix, both revisions from synthesis with port clones that drive their registers
     - sign-off: ``tpr`` SIGNOFF PASS; ``tpr_wb`` SIGNOFF PASS
     - ``tpr`` +15.6, ``tpr_wb`` +4.6 (sign-off)
     - 0
     - ``tpr`` +6.7, ``tpr_wb`` +7.1 (sign-off, scan shift)
     - 0 (global route, both)
     - 0 (sign-off, both)
     - ``tpr`` 51.2%, ``tpr_wb`` 58.3% (``check_cells``)

Records
-------

.. toctree::

   01_library_units
   02_trial_placement
   03_trial_clock_tree
   04_outline
   05_global_route
   06_detail_route
   07_scratch_route
   08_first_pass
   09_eco
   10_closure
   11_wb_first_pass
   12_clock_scan_grid
   14_rebuild
   15_closure
   16_wb_global_route
   17_release
   18_wb_area
   19_wb_slew
   20_wb_synth_buffers
   21_wb_area_mapping
   22_release
   23_release
   24_clock_sinkless
   25_wb_flow
   26_rebuild
   27_eco_extraction
   28_reset_and_scaled_load
   29_intake_reset_and_port_clones
