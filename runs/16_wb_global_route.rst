Run 16: tpr_wb through detailed route and the ECO with the current scripts
===========================================================================

``tpr_wb`` was rebuilt with ``make global_route REVISION=tpr_wb`` from an empty build folder, beside runs 14
and 15: synthesis to hold repair at commit ffe8355 (run 12's cloned port clock gates and scan order, run
10's grid with the narrow M9 straps), and the global route at the stray-clock reroute of commits 1043559 to
d162731. Stages ran on four threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures (flow's own reports)
   * - synthesis to detailed placement
     - 13 min
     - the base's outline and pins
   * - clock tree
     - 9 min
     - 2,302 port registers, 30 port clock gates cloned into 322 clones; port registers -29.8 to +44.4 ps of
       the mean arrival at SS on placement estimates; worst clock slew 51.4 ps at SS, 6 of 2,778 clock nets
       above the stage's 45 ps target with the strongest driver
   * - scan order
     - 35 s
     - 10,723 flops in 16 chains of 670 to 671, ends within 19.9 ps of the mean arrival
   * - repair, hold repair
     - 14 min
     - setup +10.3 ps at SS, hold +15.0 ps at FF; 86,363 cells, 18,579 um2 (57%)
   * - global route, first attempt (1043559)
     - 17 min
     - 4 stray clock nets (``net14778`` 61.6 um beyond its pins' box) routed again, none left; the repair then
       stopped with ``EST-0104`` (inconsistent parasitics state), which commit 23c11ec removed
   * - global route
     - 44 min
     - 4 stray clock nets routed again, none left after the repair; 0 overflow; after repair setup -2.6 ps at
       SS on one endpoint, hold +14.5 ps at FF; 87,148 cells, 18,682 um2 (58%)

On global-route estimates, ``check_port_clocks`` reads the ``cl_`` port registers at 45.7 ps at SS and 38.0 ps
at FF (58.8 ps allowed), against 49.3 and 36.1 ps for run 15's base at the same stage, which routed at 55.9 ps.

Detailed route and ECO
----------------------

The detailed route then ran with ``make gds REVISION=tpr_wb`` at commit 295597b, from the global route above,
on twelve threads in 74 minutes, with a peak of 33.9 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 19060.
   [INFO DRT-0199]   Number of violations = 1703.
   [INFO DRT-0199]   Number of violations = 994.
   [INFO DRT-0199]   Number of violations = 22.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.

The ECO and its hold pass ran on the routed database's extraction (``make eco_hold REVISION=tpr_wb``):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Cells changed
   * - routed, before the ECO
     - +13.7
     - +2.5
     - --
   * - ECO repair (slew at the sign-off corners, setup, hold)
     - +14.3
     - --
     - 68 slew nets mended with 62 buffers and 10 resized cells, 18 hold buffers
   * - hold pass with the shift mode's port budgets, at SS and FF, on the same wires
     - +6.3
     - +10.1
     - 135 hold buffers, 1,137 nets to route again

The hold pass took 8 ps of setup at SS on the same wires, against 7.6 ps for run 15's base (17.5 to 9.9),
which the ECO route and the sign-off then left at +7.5 ps. The area after the hold pass is 18,753 um2 (58%).

This database was not taken further. The ECO route and the sign-off of ``tpr_wb`` are made by the release
run (run 17), whose stages are the same scripts on the same inputs.

Not run
-------

The ECO route, finishing, GDS, sign-off, views and own checks of this build were not run.
