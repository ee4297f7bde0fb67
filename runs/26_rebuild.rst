Run 26: both revisions rebuilt on a new host, an ECO route of the changed nets alone, and the views' models
=============================================================================================================

The host was replaced after run 25 and its build folder lost, so no database of either revision was left.
This run rebuilds both from synthesis with the scripts of commit 183a7aa, which had not yet made ``tpr``'s ECO
(run 24's final database predated the ECO changes of run 25). ``tpr`` ran first to sign-off; ``tpr_wb`` ran to
global route beside it and routes after it. The stages are judged against runs 24 and 25, which made the same
databases from the same inputs at the same thread counts.

Before it, ``.ci/run`` passed on commit 183a7aa in a fresh clone with an empty ``HOME`` and a bare environment
on the new host: ``ci: 8 passed, 0 failed``.

Commits during the run
----------------------

The clone moved to later commits while the run went on. Each stage ran with the scripts that its stamp names,
and no stage before the ECO had an input that changed, so the stages to the detailed route are those of
183a7aa.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Stages first run with it
   * - 37770c7
     - ECO route of the nets without a wire alone, every other wire kept
     - ``tpr``'s ECO, hold pass and ECO route (crashed, below)
   * - a8aec18
     - no placement blockages in the GDS, ``check_gds`` on the views' GDS
     - GDS and views
   * - b2edc4a
     - the ECO route of 183a7aa again, its comment extended by this run
     - ``tpr``'s ECO, hold pass and ECO route
   * - 4244f51
     - the views' port timing before ``write_timing_model``, tables set to the measured arrival
     - views

Stages to routing
-----------------

Every stage to the detailed route gave run 24's figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tpr``, runs 24 and 26
     - ``tpr_wb``, runs 24 and 26
   * - Setup at SS and hold at FF after repair on global routes
     - +5.5 ps, +7.0 ps
     - +10.1 ps, +11.2 ps
   * - Detailed route of ``tpr``, markers after the first iteration
     - 18,303, and 0 after the seventh, in both
     - --

``tpr``'s detailed route (18,303, 1,583, 904, 27, 2, 2 and 0 markers) took 66 minutes, router 63 minutes at a
peak of 30.6 GB. Before the ECO, setup at SS was -6.8 ps and hold at FF +4.3 ps on the extracted wires. The
ECO gave 124 new or resized cells and removed 7, and its hold pass 63 more, six of them delay cells at the
pins of six hold misses, five of those at write-data pins of the constant-store macros.

ECO route of the changed nets alone
-----------------------------------

Commit 37770c7 kept the wires of every net that the ECO left alone and took out the wires of every net on a
new or resized cell and of every net that gained or lost a pin. The router then had 339 nets to route, the
wires of 70,985 kept, and the guides of every net. On a small ASAP7 block (an ECO of 12 buffers, 2 removed
buffers and 3 resized cells) the same recipe had routed to no marker, with 408 of the 414 kept wires
unchanged. On ``tpr`` it did as run 10's route:

.. code-block:: text

   eco: 339 nets to route, the wires of 70985 kept
   [INFO DRT-0157] Number of guides:     776278
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 80% with 1940650 violations.
       elapsed time = 00:18:49, memory = 32725.43 (MB).
       Completing 90% with 1940650 violations.
   eco_route 1586 s, exit 139

This is the third failure of routing only the ECO's nets on this block (runs 10, 14 and 26), and the cause
inside the router is not found. Commit b2edc4a returned to the whole-block ECO route, and ``tpr``'s ECO, hold
pass and ECO route ran again. The ECO route went from 18,030 markers to 0 in seven iterations (18,030, 1,720,
1,080, 17, 1, 1, 0) in 65 minutes, router 62 minutes at a peak of 31.0 GB (run 23: 75 minutes).

The ECO's own timing
--------------------

After its setup repair the ECO read setup at SS -3.2 ps, where the repair's own timer read +12.8 ps. The
path ran through the net of ``_79440_``, which the repair had split with ``wire18037``. The ECO reads its
timing again from the SPEF extracted before the repair, and that SPEF still gave the net its old 17 fF of wire,
so the refreshed figure was pessimistic there. Once routed, setup at SS was +13.5 ps. The hold pass of the ECO
ended with ``[WARNING GRT-0115] Global routing finished with congestion``, and no congestion report was
written, although the stage names one. Both stay open in the README.

Finishing and sign-off of tpr
-----------------------------

.. code-block:: text

   slow setup worst slack 13.5
   typical hold worst slack 16.4
   fast hold worst slack 7.9
   finish: no pin over its slew or capacitance limit at slow, typical, fast

``make signoff-tpr SIGNOFF_RECORD=tpr`` ran the whole sign-off and the own checks on the final database:

.. code-block:: text

   SIGNOFF PASS tpr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   slack/setup/func/SS: 0.013465 ns (at least 0), g_cluster[5].u_port.owed_count[0]$_SDFF_PN0_/QN to
     u_const_store.g_pair[0].g_bank[0].u_bank.u_macro/raddr_in[6]
   slack/hold/func/FF: 0.007884 ns (at least 0), g_cluster[1].u_queue.stage_words[58]$_DFF_P_/QN to
     g_cluster[1].u_queue.u_memory.u_macro/wdata_in[58]
   clocks/port_skew/func/SS/clk: 0.041841 ns (at most 0.0588), g_cluster[0].u_port.cl_data[131]$_SDFF_PP0_/CLK
   ir/drop/VDD: 2.2578 % (at most 3), 14.2 mV at g_cluster[4].u_queue.u_memory.u_macro
   ir/drop/VSS: 2.7235 % (at most 3), 17.2 mV at clkbuf_macro_31
   check_scan_shift: pass scan_chains_shifted 16
   check_four_state: pass unknown_control_outputs 0
   check_cells: pass slvt_share_pct 1.9 utilization_pct 51.9
   check_port_clocks: pass port_clock_offset_ps 41.8
   check_m7_tracks: pass m7_top_track_shapes 0 m8_m9_signal_shapes 0

The worst paths, from the sign-off's reports at SS and FF:

.. code-block:: text

   setup, SS: owed_count[0]/CLK 0.4624, /QN 0.5426 ... raddr_in[6] of the constant-store macro 1.4867;
              required 1.5002 (uncertainty -0.0350, reconvergence +0.0301, setup -0.0500), slack +0.0135 ns
   hold, FF:  stage_words[58]/CLK 0.2226, /QN 0.2540, hold17295 (HB4) 0.2849, hold16459 (HB4) 0.3159,
              hold12184 0.3557, wdata_in[58] 0.3579; required 0.3500 (hold 0.0500), slack +0.0079 ns

.. list-table::
   :header-rows: 1

   * - ``tpr``, sign-off
     - Run 24
     - Run 26
   * - Setup at SS
     - +10.3 ps
     - +13.5 ps
   * - Hold at FF, both modes
     - +8.9 ps
     - +7.9 ps
   * - Slew, capacitance
     - none over, worst slew 284.5 ps
     - none over, worst slew 248.8 ps at SS
   * - Clock slew at TT
     - 48.9 ps
     - 48.1 ps
   * - Port registers about the mean arrival, SS, TT, FF
     - 40.6 ps at SS
     - 41.8, 34.1, 29.3 ps
   * - IR drop, VDD and VSS
     - 2.26%, 2.72%
     - 2.26%, 2.72%
   * - DRC, LVS
     - pass
     - pass
   * - Cell and macro area, utilization
     - 16,576 um2 (51.8%)
     - 16,588 um2 (51.9%), 70,023 placed cells
   * - Power, wire length
     - 139.5 mW, 608,018 um
     - 139.6 mW, 608,312 um

The run recorded its figures in ``signoff.csv`` for ``tpr``. Every figure is an estimate, since it rests on the
SRAM macros' typical-only views.

Views
-----

The views were written with commit 4244f51. Each corner's session now times every port before
``write_timing_model``, and ``flow/model_derates.py`` moves each clock-to-output table to the measured arrival
at the constraints' load plus the model's pin capacitance before it applies the derates. The cause was found
on the detailed-route database of this run, with ``flow/views.tcl`` run at SS alone:

- Timed after ``write_timing_model``, the ports read without the outputs' 5 fF. ``in_ready``'s output buffer
  drove 8.1 fF instead of 13.1 fF, and its 15.5 ps of wire to the pin read as 7.7 ps, so the arrival without
  derates was 548.2 ps against 564.5 ps in a session that had not written the model.
- ``write_timing_model`` gives each output pin the block's own wire on that port as capacitance, which the
  chip adds to its load, and lumps that wire at the driver. At ``in_ready``'s 13.1 fF its table read 561.1 ps,
  3.5 ps early. Written after the timer had settled, its tables came out 9.7 to 15.0 ps late at SS.
- The two errors mostly cancelled in the views of runs 24 and 25, which is why they agreed with flat timing
  within 3.8 ps on ``tpr`` and missed by up to 5.6 ps at ``in_ready`` on ``tpr_wb``. The trial of run 25 that
  scaled the tables at 5 fF alone left out the pin capacitance (12.5 fF at ``s_axil_rdata[4]``).

On the final database the tables moved by -15.0 to -9.7 ps at SS, -9.7 to -6.9 ps at TT and -6.8 to -5.2 ps at
FF. ``check_abstract``, ``check_views`` and ``check_model`` passed, the last with the models at 0.0 ps from flat
timing at every port at SS, TT and FF. That figure follows from the tables being set at the load where the
check times them, so it shows that the timer reads the tables there as the script assumes, and not how they
follow other loads.

``check_gds``, new in commit a8aec18, passed on the views' GDS in 6 s (2,011 signal pins, 2 supplies, 2,013
labels, 20 macros, 174 cell types), and ``make test_check_gds`` rejected each of its 13 broken copies of that
GDS. The GDS writer no longer streams the floorplan's placement blockages, which had gone to 31/0, a layer the
kit does not have.

The layout picture is ``img/tpr_run26_routed.png``.

tpr_wb
------

``tpr_wb`` reached global route with run 24's figures and was held there while ``tpr`` routed, because no two
routers fit the host. Its detailed route started after ``tpr``'s sign-off and went from 19,092 markers to 0 in
seven iterations (19,092, 1,744, 970, 18, 7, 7, 0) in 105 minutes. The ECO gave 112 new or resized cells and
removed 9, and its hold pass 32 more, four of them delay cells at the pins of hold misses. The run was stopped
during the ECO route, and the stage was started again from the hold pass's database. The stamps named no
other stage. The ECO route went from 19,306 markers to 0 in seven iterations (19,306, 1,763, 921, 29, 12, 12,
0) in 75 minutes, at a peak of 32.6 GB.

.. code-block:: text

   slow setup worst slack 9.0
   fast hold worst slack 9.4
   finish: no pin over its slew or capacitance limit at slow, typical, fast
   SIGNOFF PASS tpr_wb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   slack/setup/func/SS: 0.008975 ns (at least 0), g_cluster[5].u_port.released$_SDFFE_PN0P_/QN to
     u_const_store.g_pair[0].g_bank[1].u_bank.u_macro/raddr_in[1]
   slack/hold/func/FF: 0.009357 ns (at least 0), g_cluster[4].u_port.range_words[57]$_DFF_P_/QN to
     g_cluster[4].u_port.cl_data[116]$_DFF_P_/D
   clocks/port_skew/func/SS/clk: 0.047284 ns (at most 0.0588), u_arbiter.done_valid_pin[1]$_SDFF_PN0_/CLK
   frozen/ports, frozen/pins, frozen/outline: 0 changes
   ir/drop/VDD: 2.333 % (at most 3), 14.7 mV at clkbuf_macro_9
   ir/drop/VSS: 2.4605 % (at most 3), 15.5 mV at clkbuf_macro_27
   check_scan_shift: pass scan_chains_shifted 16
   check_four_state: pass unknown_control_outputs 0
   check_cells: FAIL slvt_share_pct 2.8 utilization_pct 57.7
   check_port_clocks: pass port_clock_offset_ps 47.3
   check_m7_tracks: pass m7_top_track_shapes 0 m8_m9_signal_shapes 0

The worst paths at SS and FF:

.. code-block:: text

   setup, SS: released/CLK 0.5332, /QN 0.6009 ... raddr_in[1] of the constant-store macro 1.5422;
              required 1.5512 (uncertainty -0.0350, reconvergence +0.0348, setup -0.0500), slack +0.0090 ns
   hold, FF:  range_words[57]/CLK 0.2620, /QN 0.2932, _081252_ 0.3031, _081255_ 0.3187, _081414_ 0.3301,
              cl_data[116]/D 0.3310; clock at cl_data[116] 0.3316 behind a clone of the beat gate

Every figure of the sign-off, the finishing stage and ``signoff.csv`` is that of run 25, which made this
database from the same inputs, and the layout picture is byte for byte run 25's
(``img/tpr_wb_run25_routed.png``). Worst data slew is 246.2 ps at SS, clock slew 47.4 ps at TT, power
141.7 mW and wire 700,755 um. ``check_cells`` fails on utilization, as in every run of ``tpr_wb`` since run 17.

The views were written with the scripts of 4244f51 for the first time on ``tpr_wb``. ``check_abstract``,
``check_views``, ``check_model`` and ``check_gds`` passed, ``check_model`` with every model at 0.0 ps from
flat timing at SS, TT and FF (2,000 ports compared at each corner, ten without timing). The clock-to-output
tables moved by -15.5 to -9.7 ps at SS, -9.9 to -6.9 ps at TT and -7.0 to -5.2 ps at FF.

On ``tpr``'s views, ``make test_check_views`` rejected each of its ten broken copies and ``make
test_check_model`` each of its six, with the intact views passing. ``.ci/run`` passed on commit 4aae237 in a
fresh clone with an empty ``HOME`` and a bare environment, at low priority beside ``tpr_wb``'s router:
``ci: 8 passed, 0 failed``.

Release bars
------------

``signoff run --release`` ran on each revision's final database in a folder of its own, ``tpr`` beside
``tpr_wb``'s finishing and sign-off, and ``tpr_wb`` after it:

.. code-block:: text

   SIGNOFF PASS tpr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tpr_wb: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both recorded the same figures as the sign-off runs. The release bars compare each figure with
``signoff.csv`` (``record``), which passed with every figure within its tolerance.

Not run
-------

- ``make test_check_views`` and ``make test_check_model`` on ``tpr_wb``'s views.
- The run is not one ``make signoff`` of a single commit. The stages ran with the scripts that their stamps
  name (table above), so its databases are those that a clean run of 4aae237 makes, but no such run was made.
