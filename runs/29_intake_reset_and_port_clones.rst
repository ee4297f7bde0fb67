Run 29: both revisions rebuilt for the intake's reset, with port clones that drive their registers
=================================================================================================

The intake cleared ``in_ready`` only from the distributed core reset, two edges after ``rst_n`` was sampled,
so transfers offered at edges ``n+1`` and ``n+2`` were taken and then lost with the reset. And ``tpr_wb``'s
run 28 failed ``clocks``: a port register 67.3 ps from the mean clock arrival at SS against 58.8, and two clock
pins at 60.5 ps of slew at TT against 60.

Fix
---

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Commit
     - Change
     - Test, before and after
   * - 157212d
     - ``in_ready`` has a reset of its own, ``rst_n && reset_pin_n && core_rst_n``: the pin value, then the pin
       register (which alone still holds a one-cycle reset at the next edge), then the core reset. It is low
       after the first edge that samples ``rst_n`` low and high again after edge ``m+2`` as before. Both
       revisions. No other port has a ready output behind a registered reset: ``cl_credit`` and
       ``cl_done_valid`` have none, and the AXI4-Lite channels clear on their pin value already.
     - ``core_reset`` (both revisions) ends with resets of 1, 2, 3, 4, 6 and 10 cycles under two unsplit
       patches offered in every cycle, each driven low while ``in_ready`` is high. The sender fails a
       transfer taken from edge ``n+1`` through edge ``m+2``, and the reset monitor fails ``in_ready`` high
       after edge ``n`` in every test. On the RTL before the fix every one of the 12 bench runs fails (for
       example ``in_ready is 1 after edge 418, the core reset first sampled low at edge 418`` and ``transfer
       taken at edge 419 during the core reset``); after it 15 of 15 bench items pass on each revision.

Clock tree
----------

``tpr_wb``'s late register in run 28, ``u_arbiter.done_cost_pin[87]``, is one of cluster 5's 16 completion-cost
registers, nine of which lie at x 51 to 56 um and seven at 133 to 158 um, by the pins. The clock tree halves a
port clock gate's registers into groups of at most a leaf's size and gives each group a clone of the gate, so
the 16 became two groups of eight, and one of the western nine hung on the eastern clone, through 77 um of
wire and two buffers. The over-limit clock slew was a BUFx24 of the pick clock that the tree builder had
placed 40 um from its 12 registers, 45.3 ps at SS on placement and 60.5 ps at TT routed.

The first tree of this run with those two causes mended (9865355) put ``tpr``'s port registers at up to
+65.5 ps and ``tpr_wb``'s at up to +68.1 ps of the mean arrival at SS on placement, so the rebuild was stopped
there and the tree read again. Every clone's net had a subtree of its own from the tree builder, a root buffer
and a buffer for each half of its registers, which left clone registers two buffers behind the free leaves;
the taps within reach and the strongest gates could not always make that up. The flow's clock tree stage now:

* cuts a clone's group first at its widest gap along its longer side, where that gap is wider than a leaf's
  diameter (9865355);
* takes each clone's subtree out once the tree is built, so the clone drives its registers as a leaf buffer
  would, and sizes it for slew through the kit's whole ICG range before its tap is chosen (53afe6a,
  037524e);
* gives a clock net that stays over the slew target with the strongest driver, and lies further than a
  leaf's diameter from its loads, a buffer amid its loads, unless it clocks port registers (9865355,
  037524e);
* feeds a late port leaf that has the strongest gate and driver one buffer earlier, and never steps up the
  AXI4-Lite gate for one leaf, since that gate clocks every register that its clock's offsets count from
  (ac8e25e);
* holds each leaf to a tolerance in proportion to its clock's period, as the sign-off's 5% budget is
  (8abaca8).

* takes no macro's own leaf buffer as a tap for a clone, since its net carries only the macro's pin and is
  early (1c4eecc).

On run 28's ``tpr_wb`` placement the first cut alone moved the port registers from -28.7..+50.6 ps to
-28.4..+35.3 ps at CTS. Each later rule was read off the tree of the one before it, on this run's placements:

.. list-table::
   :header-rows: 1

   * - Tree (commit)
     - ``tpr``, port registers at SS on placement
     - ``tpr_wb``, port registers at SS on placement
   * - run 28's flow (73f00fd), run 28's placements
     - -30.0 to +44.8 ps
     - -28.7 to +50.6 ps
   * - 9865355
     - -25.2 to +65.5 ps
     - -30.1 to +68.1 ps
   * - 53afe6a
     - -69.5 to +32.2 ps; twelve clone nets at 47 to 67 ps of slew with ICGx4
     - -55.2 to +68.1 ps
   * - 037524e
     - -35.9 to +30.5 ps; worst clock net 48.1 ps at SS
     - AXI4-Lite registers at up to +65.2 ps of the ``axi_clk`` mean
   * - 1c4eecc
     - the same database as at 037524e
     - ``clk``: -28.5 to +34.2 ps; ``axi_clk``: up to +59.2 ps (budget 117.6); worst clock net 50.0 ps at SS

The base's tree is the same database byte for byte at 037524e, ac8e25e, 8abaca8 and 1c4eecc (the same
checksum of ``cts.odb`` from ``tpr``'s detailed placement), since none of the later rules acts on it, so
``tpr`` went on from its tree of 037524e.

Layout
------

Each revision was built in a clean clone with ``make build-tpr`` or ``make build-tpr_wb``, at the Makefile's
thread counts (4, and 12 for the routers), with one router lock shared by the clones. ``tpr`` went from its
detailed placement (at 157212d, whose stages before the clock tree are those of every later commit of this
run) through the trees named above to 037524e's, and on from there; ``tpr_wb`` went on from 1c4eecc's tree.
``tpr_wb`` was held after its global route so that ``tpr``'s ECO route and sign-off came first.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``tpr``
     - ``tpr_wb``
   * - synthesis, global placement
     - 79 s, 509 s
     - 105 s, 763 s
   * - clock tree, setup and hold at SS after it
     - -126.5 ps, -91.7 ps; 529 s
     - -172.2 ps, -112.2 ps; 844 s
   * - repair and hold repair, setup and hold at SS after them
     - +13.4 ps, +33.3 ps; 167 s and 59 s
     - +11.0 ps, +18.7 ps; 1,240 s and 154 s
   * - global route: setup at SS and hold at FF after its repair, overflow
     - +7.9 ps, +14.9 ps, 0; 1,512 s
     - +10.1 ps, +14.1 ps, 0; 3,879 s
   * - port registers about the mean arrival (``check_port_clocks``, SS and FF)
     - on the routed wires before the ECO: 40.0 and 26.4 ps
     - after global route, on placement parasitics: 34.5 and 21.2 ps on ``clk``, 55.3 and 37.0 ps on
       ``axi_clk`` (117.6 allowed)
   * - detailed route
     - 0 markers after 5,520 s (a CI run beside it for its first 20 minutes was stopped to leave memory)
     - 0 markers after 6,485 s (the second start from the global route's database; the first was stopped
       by the end of a working session)
   * - before the ECO, setup at SS and hold at FF on extracted wires
     - +14.5 ps, +1.3 ps
     - +6.1 ps, +5.6 ps
   * - ECO and its hold pass
     - 134 new or resized cells and 3 removed (hold at FF to +8.2 ps); hold pass 37 more, one a delay cell at
       ``u_intake.head[0]``; 350 s and 273 s
     - 112 new or resized cells and 7 removed (hold at FF to +10.2 ps); hold pass 20 more (hold at FF
       -22.4 ps on the ECO's wires before it, +4.8 ps after it); 474 s and 225 s
   * - ECO route, markers by iteration
     - 19,601, 2,034, 1,239, 75, 24, 21, 20, 20, 0; 6,115 s
     - 21,366, 2,170, 1,223, 43, 8, 8, 0; 6,044 s
   * - finishing: setup at SS, hold at FF
     - +15.6 ps, +9.6 ps; no pin over its slew or capacitance limit at SS, TT or FF
     - +4.6 ps, +9.8 ps; no pin over its slew or capacitance limit at SS, TT or FF

The layout pictures are ``img/tpr_run29_routed.png`` and ``img/tpr_wb_run29_routed.png``.

``tpr``'s views passed ``check_abstract``, ``check_views``, ``check_model`` (0.0 ps from flat timing in setup
and hold at SS, TT and FF, 1,981 ports compared at each corner and 29 without timing) and ``check_gds``.
``tpr_wb``'s passed the same four (``check_model`` 0.0 ps at every corner, 2,000 ports compared and 10
without timing; ``check_abstract`` 2,013 of 2,013 pins and 842 top tracks open).

Sign-off
--------

``tpr``'s whole sign-off ran with ``--record`` in a clean clone of 9c8416e, whose RTL is that of the build and
whose flow differs from 037524e's only in the clock tree rules that leave ``tpr``'s tree as it is, with its
``build/tpr`` linked to the build folder. Its own checks ran there too. CI passed on cf81464 (8 passed) while
the sign-off ran.

.. code-block:: text

   SIGNOFF PASS tpr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   slack/setup/func/SS: 0.015648 ns (at least 0), g_cluster[5].u_port.owed_count[0]$_SDFF_PN0_/QN to
     u_const_store.g_pair[0].g_bank[0].u_bank.u_macro/raddr_in[0]
   slack/hold/func/FF: 0.007994 ns (at least 0), in_const[145] to u_intake.g_lane[1].const_stage_data[17]$_DFF_P_/D
   slack/hold/scan_shift/FF: 0.006703 ns (at least 0), s_axil_wdata[0] to u_axil_regs.w_data[0]$_DFFE_PP_/D
   clocks/port_skew/func/SS/clk: 0.040148 ns (at most 0.0588), u_intake.g_lane[1].const_stage_data[118]$_DFF_P_/CLK
     at 0.3665, mean 0.4067; 0 of 2142 port registers over
   clocks/port_skew/func/SS/axi_clk: 0.0040965 ns (at most 0.1176)
   clocks/slew/func/TT: 42.5 ps (at most 60), u_intake.g_lane[1].write_data[86]$_DFF_P_/CLK; 0 of 10333 pins over
   electrical/slew/func/SS: 0 pins over; worst g_cluster[0].u_queue.stage_words[192]$_DFF_P_/D 0.2485 ns (at most 0.32)
   ir/drop/VDD: 2.2692 % (at most 3), 14.3 mV at clkbuf_macro_9
   ir/drop/VSS: 2.5097 % (at most 3), 15.8 mV at clkbuf_macro_27
   goals/die_area_um2: 33939 (at most 33939)
   coverage: 743 of 743 lines, 330 of 331 branches
   check_scan_shift: pass scan_chains_shifted 16
   check_four_state: pass unknown_control_outputs 0
   check_cells: pass slvt_share_pct 2.6 utilization_pct 51.2
   check_port_clocks: pass port_clock_offset_ps 40.1
   check_m7_tracks: pass m7_top_track_shapes 0 m8_m9_signal_shapes 0

.. list-table::
   :header-rows: 1

   * - ``tpr``, sign-off
     - Run 28
     - Run 29
   * - Setup at SS
     - +21.3 ps
     - +15.6 ps
   * - Hold at FF, functional and scan shift
     - +9.6 ps
     - +8.0 ps, +6.7 ps
   * - Worst slew at SS
     - 247.2 ps
     - 248.5 ps
   * - Clock slew at TT
     - 49.8 ps
     - 42.5 ps
   * - Port registers about the mean arrival on ``clk``, SS, TT, FF
     - 52.6, 39.4, 32.6 ps
     - 40.1, 29.3, 26.3 ps
   * - IR drop, VDD and VSS
     - 2.36%, 2.39%
     - 2.27%, 2.51%
   * - Cell area, synthesized cells
     - 9,679.5 um2, 56,113
     - 9,427.0 um2, 56,147
   * - Power, wire length
     - 139.6 mW, 604,894 um
     - 137.4 mW, 601,010 um

Taking the clones' subtrees out removed 1,047 clock buffers and dummy loads from ``tpr``'s tree, and the cell
area is 252.5 um2 below run 28's; how much of that the tree gives was not measured apart. Every figure rests
on the SRAM macros' typical-only views and is an estimate.

``tpr_wb``'s whole sign-off ran with ``--record`` in the same clone, with its ``build/tpr_wb`` linked to the
build folder and ``build/tpr`` to the base's for the ``[frozen]`` check. At a1c40ac it failed ``clocks`` only
on the three pending rows of run 28's clock misses, under which nothing failed any longer; 2161ac5 took those
rows out, with the row of ``check_port_clocks``, and the whole sign-off ran again on the same databases. Its
own checks ran there too. ``.ci/run`` passed on 2161ac5 in a fresh clone with an empty ``HOME`` while the
second sign-off ran (``ci: 8 passed, 0 failed``).

.. code-block:: text

   SIGNOFF PASS tpr_wb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   slack/setup/func/SS: 0.004609 ns (at least 0), u_arbiter.sum_q[33]$_SDFF_PN0_/QN to
     u_arbiter.sum_q[186]$_SDFF_PN0_/D
   slack/hold/func/FF: 0.007229 ns (at least 0), rst_n to reset_pin_n$_DFF_P_/D
   slack/hold/scan_shift/FF: 0.007054 ns (at least 0), s_axil_wdata[22] to u_axil_regs.w_data[22]$_DFFE_PP_/D
   clocks/port_skew/func/SS/clk: 0.042645 ns (at most 0.0588), u_order_table.head_read_index[1]$_SDFF_PN0_/CLK
     at 0.4602, mean 0.4175; 0 of 2143 port registers over
   clocks/port_skew/func/SS/axi_clk: 0.05675 ns (at most 0.1176), u_axil_regs.aw_address[3]$_DFFE_PP_/CLK at
     0.4784, mean 0.4216; 0 of 163 port registers over
   clocks/slew/func/TT: 50.352 ps (at most 60), u_axil_regs.s_axil_arready$_SDFF_PN0_/CLK; 0 of 10787 pins over
   electrical/slew/func/SS: 0 pins over; worst _073815_/A 0.2552 ns (at most 0.32)
   ir/drop/VDD: 2.24 % (at most 3), 14.1 mV at g_cluster[4].u_queue.u_memory.u_macro
   ir/drop/VSS: 2.3405 % (at most 3), 14.7 mV at clkbuf_macro_30
   frozen: ports, pins and outline, 0 changes each
   coverage: 774 of 774 lines, 355 of 356 branches
   check_scan_shift: pass scan_chains_shifted 16
   check_four_state: pass unknown_control_outputs 0
   check_cells: FAIL slvt_share_pct 3.5 utilization_pct 58.3
   check_port_clocks: pass port_clock_offset_ps 56.7
   check_m7_tracks: pass m7_top_track_shapes 0 m8_m9_signal_shapes 0

``check_port_clocks`` reports the worst offset over both clocks, and 56.7 ps is that of the AXI4-Lite
registers on ``axi_clk`` (limit 117.6 ps); on ``clk`` its worst is 42.6 ps at SS (``ord_``) and 26.0 ps at FF.
The completion-cost registers (``cl_``) lie at 400.8 to 453.0 ps of insertion at SS, a spread of 52.2 ps
against run 28's 85.3 ps. ``check_cells`` still fails on utilization, which stays in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - ``tpr_wb``, sign-off
     - Run 28
     - Run 29
   * - Setup at SS
     - +7.3 ps
     - +4.6 ps
   * - Hold at FF, functional and scan shift
     - +9.1 ps, +2.3 ps
     - +7.2 ps, +7.1 ps
   * - Worst slew at SS
     - 245.7 ps
     - 255.2 ps
   * - Clock slew at TT
     - 60.5 ps, fails
     - 50.4 ps
   * - Port registers about the mean arrival on ``clk``, SS, TT, FF
     - 67.3 (fails), 47.5, 37.1 ps
     - 42.6, 32.1, 26.0 ps
   * - IR drop, VDD and VSS
     - 2.28%, 2.24%
     - 2.24%, 2.34%
   * - Cell area, synthesized cells
     - 11,973.1 um2, 75,134
     - 11,753.3 um2, 75,834
   * - Utilization, SLVT share (``check_cells``)
     - 59.0%, 3.9%
     - 58.3%, 3.5%
   * - Power, wire length
     - 141.9 mW, 723,312 um
     - 139.7 mW, 717,187 um

The worst setup path is the weighted pick, from one cluster's sum to another's, at +4.6 ps. Every figure rests
on the SRAM macros' typical-only views and is an estimate. The sign-off recorded both revisions' figures in
``signoff.csv``.

Release bars
------------

``signoff run --release`` ran on each revision's final database in a folder of its own in the same clone,
``tpr`` beside ``tpr_wb``'s second sign-off and ``tpr_wb`` after it, and each passed with every recorded
figure within its tolerance (``record``, 19 of 19 and 20 of 20):

.. code-block:: text

   SIGNOFF PASS tpr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tpr_wb: 30 passed; not applicable: antenna, rebuilt, levels, faults

Not run
-------

- ``make test_check_views`` and ``make test_check_model`` on either revision's views.
- The run is not one ``make signoff`` of a single commit: each revision was built in a clean clone of its
  build commit and signed off in a clean clone of a later commit with the same RTL and, for that revision,
  the same flow.
