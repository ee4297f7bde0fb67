Run 28: both revisions rebuilt for the AXI4-Lite reset and the weighted revision's scaled load
===============================================================================================

Two faults at the ports had been signed off in both revisions. The AXI4-Lite slave cleared ``BVALID``,
``RVALID``, its ready registers and the held halves of a write only from the registered copy of
``s_axil_aresetn``, so those outputs kept their values for one ``axi_clk`` cycle after the first edge that
sampled the reset low. In ``tpr_wb`` the scaled load, the reload product and the pick's scaled outcomes were
22 bits, so a cluster at weight ``w`` holding more than 4,194,303 / ``w`` of uncompleted cost wrapped its scaled
load and then won picks against clusters that held far less. The width rested on the claim that 22 bits hold a
full credit window at the largest weight, which is false, because credit returns when a beat is taken.

Fixes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Commit
     - Change
     - Test, before and after
   * - 47f090c
     - ``tpr_axil_regs`` clears the channel registers also while the pin value is low, so every valid and ready
       output is low after the first edge that samples the reset. Both revisions.
     - ``axi_reset`` (both revisions) ends with a reset while ``BVALID`` waits on ``BREADY`` low and another
       while ``RVALID`` waits on ``RREADY`` low, and the AXI4-Lite monitor now judges the cycle after edge
       ``a`` in every reset. On the RTL before the fix: ``AXI4-Lite in reset: awready 0 wready 1 arready 0
       bvalid 0 rvalid 1, all low expected`` and ``BVALID held ... after edge 3406``. After it, 15 of 15 bench
       items pass on each revision.
   * - 3cb539f
     - ``tpr_wb``: scaled load 26 bits (``SCALED_LOAD_W``), sums and reload product 27, so they hold 15 times
       any 22-bit load; the pick and its load update stay in one cycle. The base elaborates none of it, and its
       synthesized netlist is byte-identical to that of 47f090c.
     - ``credit`` on ``tpr_wb`` ends with the case of 11 pairs of cost 9,800 on cluster 2 and 29 on cluster 5,
       weight 15 on cluster 5 and four small batches. Before the fix: ``a_scaled_range`` fails at the
       reload, and with assertions off the pick checker reports every small batch on cluster 5
       (``picked cluster 5 with load 284200..284200 at weight 15, cluster 2 was eligible with load
       107800..107800 at weight 1``). After it, the run passes.

The locked limits now give the shipped outline as the die-area goal (at most 33,939 um2), which this run
judges for the first time.

Layout
------

Each revision was built in a clean clone of its RTL commit with the flow of 73f00fd, unchanged since: ``tpr``
by ``make build-tpr`` at 47f090c, and ``tpr_wb`` by ``make global_route REVISION=tpr_wb`` and then
``make build-tpr_wb`` at 3cb539f. The two clones shared one router lock, so the routers ran one at a time in
the order ``tpr``'s detailed route, ``tpr_wb``'s detailed route, ``tpr``'s ECO route and ``tpr_wb``'s ECO
route. Every stage ran at the Makefile's thread counts (4, and 12 for the routers).

.. list-table::
   :header-rows: 1

   * - Stage
     - ``tpr``
     - ``tpr_wb``
   * - synthesis, cells and area with macros
     - 56,133 cells, 13,932.7 um2, 56 s
     - 75,154 cells, 15,979.0 um2 (run 17: 72,053 and 15,630.8 um2), 87 s
   * - global placement
     - 427 s
     - 683 s
   * - clock tree, setup at SS after it
     - -217.0 ps, 434 s
     - -393.9 ps, 588 s
   * - repair and hold repair, setup at SS after them
     - +16.1 ps, 185 s and 61 s
     - +4.1 ps, 744 s and 133 s
   * - global route: setup at SS and hold at FF after its repair, overflow
     - +10.4 ps, +9.9 ps, 0; 1,427 s
     - -3.1 ps, +14.8 ps, 0; 3,015 s
   * - detailed route, markers by iteration
     - 17,727, 1,629, 823, 8, 3, 3, 0; 73 min, peak 31.1 GB
     - 19,989, 1,938, 1,016, 22, 11, 11, 2, 2, 0; 102 min, peak 33.2 GB
   * - before the ECO, setup at SS and hold at FF on extracted wires
     - +26.8 ps, +5.7 ps
     - +2.1 ps, +3.4 ps
   * - ECO and its hold pass
     - 106 new or resized cells and 2 removed; hold pass 36 more (72 nets); 285 s and 232 s
     - 107 new or resized cells and 9 removed; hold pass 17 more (34 nets), three of them delay cells at the
       pins of hold misses; 602 s and 287 s
   * - ECO route, markers by iteration
     - 18,118, 1,685, 898, 11, 4, 4, 0; router 69 min, peak 31.0 GB
     - 20,327, 1,861, 992, 30, 14, 14, 2, 2, 0; router 85 min, peak 34.0 GB
   * - finishing: setup at SS, hold at FF
     - +21.3 ps, +9.6 ps; no pin over its slew or capacitance limit at SS, TT or FF
     - +7.3 ps, +9.4 ps; no pin over its slew or capacitance limit at SS, TT or FF

``tpr_wb``'s worst path at global route is the weighted pick: from cluster 4's sum (``sum_q[134]``, its top
bit) through the compare and the pick to cluster 0's scaled load (``scaled_load_q[21]``), -3.1 ps at SS. The
widened sums and scaled loads put the pick loop on the worst path, where the intake's clock-gate enable had
been. Synthesis gave 3,101 more cells and 348 um2 more area than run 17's netlist.

``tpr``'s views passed ``check_abstract``, ``check_views``, ``check_model`` (0.0 ps from flat timing at every
port at SS, TT and FF, 1,981 ports compared at each corner and 29 without timing, the unused ``WSTRB``,
``WDATA`` and ``PROT`` bits and the constant responses) and ``check_gds``. Its own checks, run at e9ef4cf on
that database:

.. code-block:: text

   check_scan_shift: pass scan_chains_shifted 16
   check_four_state: pass unknown_control_outputs 0
   check_cells: pass slvt_share_pct 2.0 utilization_pct 51.9
   check_port_clocks: pass port_clock_offset_ps 52.6
   check_m7_tracks: pass m7_top_track_shapes 0 m8_m9_signal_shapes 0

The layout picture is ``img/tpr_run28_routed.png``.

Sign-off
--------

The whole sign-off of each revision ran with ``--record`` in a clean clone of e9ef4cf, whose RTL and flow are
those of the two build commits, with its ``build/tpr`` and ``build/tpr_wb`` linked to the two build folders.
``tpr``'s own checks ran there too. ``tpr``:

.. code-block:: text

   SIGNOFF PASS tpr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   slack/setup/func/SS: 0.021313 ns (at least 0), g_cluster[7].u_port.owed_count[0]$_SDFF_PN0_/QN to
     u_const_store.g_pair[1].g_bank[0].u_bank.u_macro/raddr_in[2]
   slack/hold/func/FF: 0.009602 ns (at least 0), u_arbiter.pick_words[213]$_SDFF_PP0_/QN to
     g_cluster[3].u_queue.stage_words[213]$_DFF_P_/D
   clocks/port_skew/func/SS/clk: 0.052596 ns (at most 0.0588), g_cluster[5].u_port.cl_valid$_SDFF_PN0_/CLK
     at 0.4794, mean 0.4268
   clocks/slew/func/TT: 49.79 ps (at most 60)
   electrical/slew/func/SS: 0 pins over; worst _69964_/A1 0.2472 ns (at most 0.32)
   ir/drop/VDD: 2.3608 % (at most 3), 14.9 mV at clkbuf_macro_31
   ir/drop/VSS: 2.3917 % (at most 3), 15.1 mV at clkbuf_macro_31
   goals/die_area_um2: 33939 (at most 33939)

.. list-table::
   :header-rows: 1

   * - ``tpr``, sign-off
     - Run 26
     - Run 28
   * - Setup at SS
     - +13.5 ps
     - +21.3 ps
   * - Hold at FF, both modes
     - +7.9 ps
     - +9.6 ps
   * - Worst slew at SS
     - 248.8 ps
     - 247.2 ps
   * - Clock slew at TT
     - 48.1 ps
     - 49.8 ps
   * - Port registers about the mean arrival, SS, TT, FF
     - 41.8, 34.1, 29.3 ps
     - 52.6, 39.4, 32.6 ps
   * - IR drop, VDD and VSS
     - 2.26%, 2.72%
     - 2.36%, 2.39%
   * - Cell area, synthesized cells
     - 9,659.5 um2, 56,146
     - 9,679.5 um2, 56,113
   * - Power, wire length
     - 139.6 mW, 608,312 um
     - 139.6 mW, 604,894 um

The port registers are 10.8 ps further from the mean arrival at SS than in run 26, with 6.2 ps left to the
specification's 58.8 ps. Every figure rests on the SRAM macros' typical-only views and is an estimate.

``tpr_wb``'s whole sign-off failed in ``clocks`` alone. Every other group passed, ``frozen`` (0 changes to the
base's ports, pins and outline) among them:

.. code-block:: text

   SIGNOFF FAIL tpr_wb (not signed off): 28 passed; failed: clocks; not applicable: antenna, rebuilt, levels,
     faults, record
   slack/setup/func/SS: 0.00726 ns (at least 0), u_arbiter.sum_q[52]$_SDFF_PN0_/QN to
     u_arbiter.g_update[5].g_scaled.scaled_load_q[25]$_SDFF_PN0_/D
   slack/hold/func/FF: 0.00905 ns (at least 0), u_axil_regs.g_weight.weight[7]$_SDFFE_PP0P_/QN to
     u_arbiter.sum_q[53]$_SDFF_PN0_/D
   slack/hold/scan_shift/FF: 0.002279 ns (at least 0), s_axil_aresetn to axil_rst_n$_DFF_P_/D
   ir/drop/VDD: 2.2838 % (at most 3), 14.4 mV at clkbuf_macro_13
   ir/drop/VSS: 2.2378 % (at most 3), 14.1 mV at clkbuf_macro_13
   electrical/slew/func/SS: 0 pins over; worst _077388_/A 0.2457 ns (at most 0.32)
   clocks/port_skew/func/TT/clk: 0.047547 ns (at most 0.0588), u_arbiter.done_cost_pin[87]$_DFF_P_/CLK
   clocks/port_skew/func/FF/clk: 0.037107 ns (at most 0.0588), u_intake.const_stage_valid[0]$_SDFF_PN0_/CLK

   FAIL  clocks       10 of 13 items passed, 2668 s
         fail port_skew/func/SS/clk: 0.067307 ns (at most 0.0588), u_arbiter.done_cost_pin[87]$_DFF_P_/CLK at
           0.5132, mean 0.4459; 1 of 2139 port registers over
         fail slew/func/TT: 60.537 ps (at most 60), u_arbiter.pick_words[75]$_DFF_P_/CLK; 2 of 10787 pins over
         fail slew/scan_shift/TT: 60.537 ps (at most 60), u_arbiter.pick_words[75]$_DFF_P_/CLK; 2 of 10787 pins over
   check_scan_shift: pass scan_chains_shifted 16
   check_four_state: pass unknown_control_outputs 0
   check_cells: FAIL slvt_share_pct 3.9 utilization_pct 59.0
   check_port_clocks: FAIL port_clock_offset_ps 67.3
   check_m7_tracks: pass m7_top_track_shapes 0 m8_m9_signal_shapes 0

``done_cost_pin[87]`` is a completion-cost register of cluster 5, on the leaf of that cluster's own completion
clock gate. ``check_port_clocks`` puts the ``cl_`` registers at 427.9 to 513.2 ps of insertion at SS against a
mean of 445.9 ps (85.3 ps of spread), where run 26 had them within 47.3 ps. The wider scaled loads moved the
placement of the arbiter and with it the clock tree. Both misses are new in this run and stand in
``signoff/pending`` with their figures. The cause inside the tree was not looked into, and no repair was tried.

Not run
-------

- The release bars (``signoff run --release``) on either revision.
- ``make test_check_views`` and ``make test_check_model`` on either revision's views.
- The run is not one ``make signoff`` of a single commit: each revision was built in a clean clone of its RTL
  commit and signed off in a clean clone of a later commit with the same RTL and flow.

The worst setup path of ``tpr_wb`` is now the weighted pick (cluster 1's sum to cluster 5's scaled load), at
+7.3 ps against +9.0 ps in run 26. Its power is 141.9 mW and its wire 723,312 um (run 26: 141.7 mW,
700,755 um). The sign-off recorded both revisions' figures in ``signoff.csv``. The layout picture of
``tpr_wb`` is ``img/tpr_wb_run28_routed.png``.
