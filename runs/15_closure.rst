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
     - running
     - --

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

Not yet run
-----------

The ECO route, finish, GDS and the sign-off of run 15 had not ended when this record was written.
