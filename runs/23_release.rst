Run 23: release run of both revisions from a clean checkout
===========================================================

Run 23 is one ``make -j 2 signoff SIGNOFF_RECORD="tpr tpr_wb"`` in a fresh clone of commit b41200a, started
at 21:16 with an empty build folder on a new host, after run 22's build folder was lost. It builds both
revisions through every stage to GDS and their views, then runs the whole sign-off and the own checks of
each. The two revisions' stages run side by side on four threads; the detailed routes, ECO routes and
sign-off runs take turns under one lock, on twelve threads for the routers.

Before it, ``.ci/run`` passed on commit 9cbe7d9 in a fresh clone with an empty ``HOME`` and a bare
environment (``env -i`` with only ``PATH``): ``ci: 8 passed, 0 failed`` in 944 s, at the same time as the
first stages of this run.

Stages
------

Times are each stage's own, without the wait for the lock, from ``logs/times.txt`` and the routers' own
elapsed times. Memory is the router's own peak as it reports it.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``tpr``
     - ``tpr_wb``
   * - synthesis to hold repair
     - 28 min (beside CI for its first 16 min)
     - 44 min
   * - global route
     - 27 min
     - 50 min
   * - detailed route
     - 70 min; router 67 min, peak 30.8 GB
     - 84 min, after about 32 min of waiting for the lock; router 82 min, peak 33.5 GB
   * - ECO and its hold pass
     - 6 min
     - 22 min
   * - ECO route
     - 75 min, after 79 min of waiting; router 72 min, peak 31.7 GB
     - under way (started 02:00)
   * - finishing, GDS and views
     - 9 min
     - --

Reproduction
------------

The stages repeat runs 15, 16 and 19, whose build folders were lost with the earlier host, so the figures
compared here are those that the records of those runs quote:

- ``tpr``'s detailed route went through run 15's violation counts (18,250, 1,787, 977, 13, 0), and its ECO
  route through run 15's (18,491, 1,737, 1,086, 24, 10, 10, 0).
- ``tpr_wb``'s detailed route went through run 16's (19,060, 1,703, 994, 22, 6, 6, 0).
- The ECOs gave run 19's cells and buffers: ``tpr`` 108 new or resized cells, 6 removed, no slew buffer;
  ``tpr_wb`` 91 and 10, and the slew buffer ``eco_slew22119`` at x 152.7 y 128.4 um on ``net21519``.
- The layout picture drawn from ``tpr``'s final DEF by ``flow/layout_image.py`` is byte-identical to the
  committed picture of run 15 (``img/tpr_run15_routed.png``).

Sign-off
--------

Not yet reached: ``tpr_wb``'s ECO route holds the lock, and the recorded sign-off of each revision, its own
checks and ``signoff run --release`` on each follow it. This record is completed when they have run.
