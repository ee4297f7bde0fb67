Run 15: stray clock routes routed again, the ECO's hold pass and a whole ECO route
==================================================================================

Run 15 rebuilds the base revision from an empty build folder (``build/tpr15``) with three changes from
run 14, each at a cause that run 14 showed:

- ``flow/global_route.tcl`` routes again every clock net whose global route strays more than 10 um beyond
  its pins' box (or crosses more than twice its box in gcells), after the first route and after the repair
  (commits 1043559 and 23c11ec);
- the ECO's route takes every wire out and routes the whole block again from its guides (commit d162731);
- an ECO hold pass holds generated clocks and the shift mode's port budgets, at the slow and fast corners,
  and the ECO repairs setup with a 10 ps margin (commits 6fb6a66 and b699680).

Synthesis to hold repair ran at commit 1043559; its first global route was stopped once ``tpr_wb``'s global
route had shown the ``EST-0104`` stop after the reroute, and the global route ran again at 23c11ec, detailed routing at d162731 and the ECO stages at
b699680. The scripts of every stage that ran are those of b699680, whose stamps hold them. Stages ran on
four threads, detailed routing and the ECO route on twelve.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures (flow's own reports)
   * - synthesis to hold repair
     - 21 min
     - as run 14: 69,323 cells, 16,689 um2 (52%), setup +7.4 ps at SS, hold +14.9 ps at FF
   * - global route
     - 25 min
     - 10 stray clock nets after the first route, none after one round; one after the repair, none after;
       0 overflow; after repair setup +13.0 ps at SS, hold -12.9 ps at FF on one endpoint
   * - detailed route
     - 70 min
     - markers 18,250, 1,787, 977, 13, 0; 610,654 um of wire; peak 30.4 GB
   * - ECO
     - 2 min
     - on its own extraction before repair: setup -11.8 ps at SS (TNS -53.1), hold -7.0 ps at FF; 88 slew pins
       (with the flow's 25% margin), 91 buffers in 83 nets, 9 setup endpoints repaired to +11.0 ps, 11 hold
       buffers; 108 new or resized cells
   * - ECO hold pass
     - 3 min
     - -131.9 ps at FF before (two corners, generated clocks and shift budgets), +10.1 ps after; setup at SS
       from +17.5 to +9.9 ps; 508 new or resized cells, 16,849 um2
   * - ECO route
     - 63 min
     - wires of 70,704 nets taken out; markers 18,491, 1,737, 1,086, 24, 10, 10, 0; no crash
   * - finish, GDS
     - 3 min
     - on the finishing session's extraction: setup +7.5 ps at SS, hold +6.7 ps at FF

Port registers
--------------

``check_port_clocks`` on the detailed-route database with the ECO's extraction:

.. list-table::
   :header-rows: 1

   * - Run
     - ``cl_`` registers at SS
     - at FF
   * - 14 (global route's stray clock nets kept)
     - 102.7 ps
     - 81.8 ps
   * - 15 (stray clock nets routed again)
     - 55.9 ps
     - 39.1 ps

The limit is 58.8 ps, so the routed figure passes with 2.9 ps to spare. On global-route estimates run 15 read
49.3 ps at SS, against 35.9 ps in the trial on run 14's database that had the first reroute alone. The
latest port registers (``g_cluster[0].u_port.cl_data``) sit behind a cloned gate with two buffer levels of
its own, which the tap choice compensates only in part.

Sign-off
--------

``signoff run signoff/tpr.toml -D build=build/tpr15 -j 4 --record`` (32 minutes, from a checkout of commit b0fd090)
passed every check of the design and failed only on the pending rows that nothing failed under any more:
the checks themselves reported each such row with "remove the row". The rows were removed and
``runs/signoff.csv`` recorded from that run (commit 886dc28). The whole sign-off was then run again from a
checkout of 886dc28 on the same build, without ``--record``:

.. code-block:: text

   SIGNOFF PASS tpr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults Figures, against run 14's sign-off without the ECO and run 10's:

.. list-table::
   :header-rows: 1

   * - Class
     - Run 10
     - Run 14 (no ECO)
     - Run 15
   * - setup, worst at SS
     - -14.3 ps, 1 endpoint
     - -2.2 ps, 2 endpoints
     - +7.5 ps, none (``g_cluster[7].u_port.released`` to a constant-store macro's ``raddr_in[6]``)
   * - hold, worst at FF
     - +1.7 ps
     - -1.4 ps in shift mode, 1 endpoint
     - +6.7 ps in both modes (``g_cluster[1].u_port.head_first_index[1]`` to ``cl_data[133]``)
   * - data slew
     - 19 pins at SS, 4 at TT, 4 at FF
     - 14, 6, 3 pins (720 ps worst)
     - none; worst 252.9 ps at SS against 320 ps
   * - capacitance
     - pass
     - 1 pin, 46.24 fF against 46.08 fF
     - none; worst 18.27 fF against 23.04 fF
   * - clock slew at TT
     - 65.6 ps, 9 pins
     - 63.6 ps, 7 pins
     - 48.8 ps, none (60 allowed)
   * - port registers at SS, TT, FF
     - 73.2, 66.4, 62.1 ps
     - 102.7, 89.4, 81.8 ps
     - 55.4, 45.0, 38.7 ps (58.8 allowed), ``g_cluster[0].u_port.cl_data[142]``
   * - static IR drop
     - 2.56% VDD, 2.91% VSS
     - 2.26% VDD, 2.73% VSS
     - 2.26% VDD, 2.72% VSS
   * - DRC, LVS, equivalence, routing, grid, gate-level simulation
     - pass
     - pass
     - pass
   * - standard cells without fill and taps, hold buffers (final database)
     - not counted on the final database (72,197 and 9,462 after global-route repair)
     - 70,863, 7,152
     - 70,645, 6,849
   * - utilization (``check_cells``)
     - 52.2%
     - not run
     - 52.1%
   * - power, cell area, wire
     - 137.65 mW, 9,748.7 um2, 599,466 um
     - 139.94 mW, 9,749.5 um2, 614,654 um
     - 139.83 mW, 9,725.6 um2, 610,530 um

The worst setup path at SS, from ``timing/func/SS/setup.rpt`` of the sign-off (data path only):

.. code-block:: text

   Startpoint: g_cluster[7].u_port.released$_SDFFE_PN0P_
   Endpoint: u_const_store.g_pair[0].g_bank[0].u_bank.u_macro
       3    2.5892    0.0421    0.0750    0.5125 v g_cluster[7].u_port.released$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
       3   25.5936    0.1474    0.0451    0.6629 ^ wire18162/Y (BUFx2_ASAP7_75t_SL)
       ...
       3   12.1976    0.1546    0.0694    1.1347 ^ _57561_/Y (NOR3x1_ASAP7_75t_L)
       1    1.0255    0.0326    0.0655    1.3330 ^ hold17040/Y (HB4xp67_ASAP7_75t_L)
       1    1.3483    0.0362    0.0863    1.4348 v hold17041/Y (HB4xp67_ASAP7_75t_L)
       2   17.6154    0.0606    0.0493    1.4842 v place6841/Y (BUFx3_ASAP7_75t_L)
                                          1.4924   data arrival time
                               -0.0350    1.5198   clock uncertainty
                                0.0302    1.5499   clock reconvergence pessimism
                               -0.0500    1.4999   library setup time
                                          0.0075   slack (MET)

The worst hold path at FF, from ``timing/func/FF/hold.rpt``:

.. code-block:: text

   Startpoint: g_cluster[1].u_port.head_first_index[1]$_DFF_P_
   Endpoint: g_cluster[1].u_port.cl_data[133]$_SDFF_PP0_
       3    1.7769    0.0172    0.0321    0.2617 ^ g_cluster[1].u_port.head_first_index[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       2    1.3490    0.0069    0.0144    0.2761 ^ _88252_/Y (OA21x2_ASAP7_75t_L)
       1    0.5752    0.0059    0.0041    0.2801 v _88263_/Y (NAND2x1_ASAP7_75t_L)
       1    0.7861    0.0057    0.0095    0.2896 v _88264_/Y (AND3x1_ASAP7_75t_L)
                                          0.2897   data arrival time
                                0.0080    0.2940   clock uncertainty
                               -0.0151    0.2789   clock reconvergence pessimism
                                0.0041    0.2830   library hold time
                                          0.0067   slack (MET)

The worst setup path still carries two hold buffers (65.5 and 86.3 ps at SS) ahead of the macro's address
pin; it meets by 7.5 ps. Timing through the SRAM macros rests on their typical-only views, so these figures
are estimates.

The layout picture of the final database is ``runs/img/tpr_run15_routed.png`` (standard cells in green,
filler cells left out).

Own checks
----------

``make own-checks OWN_BUILD=build/tpr15`` on the final database and netlist:

.. code-block:: text

   check_scan_shift: pass scan_chains_shifted 16
   check_four_state: pass unknown_control_outputs 0
   check_cells: pass slvt_share_pct 2.0 utilization_pct 52.1
   check_port_clocks: pass port_clock_offset_ps 55.4
   check_m7_tracks: pass m7_top_track_shapes 0 m8_m9_signal_shapes 0

``check_port_clocks`` on the final SPEF gives the sign-off's 55.4 ps at SS.

Views
-----

``make views BUILD=build/tpr15`` wrote the GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF and the two
SDC files in eight minutes. ``check_abstract`` read the LEF back: 2,013 pins with the database's shapes, 842
top tracks open and 1,683 block tracks closed. Each corner's session reported 754 unannotated drivers after
its extraction; their cause was not looked into, and no check reads the Liberty or SPEF views.

Not run
-------

Run 15 was not made by one ``make signoff`` from a clean checkout: its stages ran in four starts of ``make
gds`` at the commits named above, each restarting from the saved databases. ``tpr_wb``'s detailed route was
started beside the sign-off and stopped after 33 minutes to leave the machine to the base's sign-off and
views.
