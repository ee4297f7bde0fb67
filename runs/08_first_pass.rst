Run 08: first full pass to GDS and sign-off
===========================================

The trial netlist was taken from synthesis to GDS with the committed scripts, on the run 04 outline with one
row between the stacked order-table macros and a hold margin of 25 ps. Stage times are on four threads, and
eight for routing:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 99 s
     - 56,936 cells
   * - floorplan, grid, scan swap
     - 149 s
     - 855 top M7 tracks obstructed, 127,876 supply pins connected
   * - global placement, scan stitch, detailed placement
     - 982 s
     - 16 chains
   * - clock tree
     - 342 s
     - 122 gate clock pins moved up, 4 balance buffers; SS setup -97.7 ps before repair
   * - repair, hold repair
     - 907 s
     - 11,199 hold buffers at both corners, 713 more at FF alone; SS setup +6.2 ps
   * - global route
     - 1,804 s
     - 0 overflow, 21.9% usage; after repair SS setup +10.1 ps, SS hold +41.1, FF hold +20.7
   * - detailed route
     - 10,803 s, time-out
     - 15,959, 2,874, 1,948, 104, then 2 markers at iteration 5, and 0 at the end
   * - finish
     - 4 min
     - every row filled, 17,235 um2

Detailed routing converged to zero markers, but the stage's three-hour time-out stopped it while antennas were
being checked, after the routed database had been written. The rest of the stage script (antenna check, route
completeness and the M7 obstruction check) was run on that database and passed:

.. code-block:: text

   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   route: routed shapes clear of 855 routing obstructions

The route time-out is now six hours. A clean rebuild runs the stage whole.

Timing on extracted parasitics
------------------------------

In the finishing session, with both corners loaded: SS setup -6.8 ps, SS hold +38.7 ps, FF setup +201.8 ps, FF
hold -7.0 ps. The setup miss is the enable of the completion-input clock gate in the arbiter:

.. code-block:: text

   Startpoint: cl_done_valid[0] (input port clocked by clk)
   Endpoint: u_arbiter.u_done_pin_gate.u_icg
      590.00  994.08 v input external delay
     101.86 1139.11 v _96653_/Y (OR4x1_ASAP7_75t_SL)
      80.92 1245.45 v _96654_/Y (OR5x2_ASAP7_75t_SL)
      15.39 1260.85 v u_arbiter.u_done_pin_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
      5.43 1357.82 ^ u_arbiter.u_done_pin_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
     -68.76 1254.06   library setup time
      -6.79   slack (VIOLATED)

The port budget counts from the registers' mean clock arrival (404 ps), while the gate is clocked at 182 ps,
so the eight completion valids reach the gate's enable through two OR levels with 222 ps less than a
register would have. The ECO stage, added after this run, repairs such misses on the routed database.

Sign-off on the run 08 GDS
--------------------------

``signoff run signoff/tpr.toml`` was run whole on this GDS, before any ECO, in ``func`` and ``scan_shift``:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 132 pins over; worst _66093_/A1 0.384 ns (at most 0.32)
   FAIL  slack        34 of 36 items passed
         fail hold/func/FF: -0.006976 ns, u_intake.g_lane[1].write_data[57]$_DFF_P_/QN to
              u_const_store.g_pair[3].g_bank[0].u_bank.u_macro/wdata_in[57]; 2 of 22478 endpoints miss
   PASS  power        3 of 3 items passed
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 9.7808 % (at most 3), 61.6 mV at g_cluster[5].u_queue.u_memory.u_macro
         fail drop/VSS: 11.855 % (at most 3), 74.7 mV at g_cluster[5].u_queue.u_memory.u_macro
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  exceptions   3 of 3 items passed
   FAIL  clocks       10 of 13 items passed
         fail port_skew/func/SS/clk: 0.060178 ns (at most 0.0588),
              g_cluster[0].u_port.head_first_index[4]$_DFF_P_/CLK at 0.4211, mean 0.361; 1 of 2137 port registers over
         fail slew/func/TT: 95.637 ps (at most 60), g_cluster[7].u_port.cl_valid$_SDFF_PN0_/CLK; 5 of 10455 pins over
   PASS  constrained  19 of 19 items passed
   PASS  sdc          20 of 20 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        2 of 2 items passed
   SIGNOFF FAIL tpr (not signed off): 24 passed; failed: ir, slack, clocks, electrical, record;
         not applicable: frozen, antenna, rebuilt, levels, faults

Worst slack by mode and corner, in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - ``func``
     - +9.2
     - +34.3
     - +140.5
     - +14.1
     - +212.1
     - -7.0
   * - ``scan_shift``
     - +5,084.8
     - +34.3
     - +5,346.8
     - +14.1
     - +5,475.6
     - -7.0

The two hold misses are the constant-store write-data pins, which the finishing session also showed. The slew
misses are on nets of long placement buffers that the flow's own limit check, with both corners loaded, did
not report. Both are left to the ECO stage.

The drop analysis feeds each rail at the twelve M9 points of the integration notes. The drop is worst at the
east dispatch-queue macros, and the mean drop over every cell's supply pin is 3.3%. The power behind it is
138 mW, of which 114.8 mW is in the 20 macros: signoff adds ``power.macro_mw`` to each macro's Liberty power,
and the fakeram views give each clock pin 1.345 pJ an edge, so a 128x64 bank draws 6.2 mW in place of 1.5.
With the specification's macro figures the block would draw about 53 mW. The grid itself (1.6 um M8 and M9
straps on a 10.8 um pitch, single-track M7 straps on block-owned tracks) carries the rest of the drop and is
the next work.

The project's own checks on this database, with ``make own-checks``:

.. code-block:: text

   check_scan_shift: pass scan_chains_shifted 16
   check_four_state: pass unknown_control_outputs 0
   check_cells: pass slvt_share_pct 1.9 utilization_pct 51.6
   check_port_clocks: pass port_clock_offset_ps 53.2
   check_m7_tracks: pass m7_top_track_shapes 0 m8_m9_signal_shapes 0

The port-clock figure is on the extracted parasitics, at a ``cl_`` register at SS, against 58.8 ps. The own
check takes each register's clock midway between its early and late arrival, and sign-off, which found one
register 1.4 ps over the limit, is the judge. The clock slew miss is on ``clknet_4_5_0_clk_regs``, a level-4
net that drives 13 leaf buffers, two SRAM clock buffers and the register ``g_cluster[7].u_port.cl_valid``
41 um east of its driver. Neither clock miss is repaired by the ECO stage.

The DRC deck ran on 75 of the die's 374 windows, and its 31,495 markers lie in 15 rules that stock blocks break
too. The record check failed because ``runs/signoff.csv`` did not exist yet.
