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
     - 81 min, after 52 min of waiting; router 78 min, peak 34.3 GB
   * - finishing, GDS and views
     - 9 min
     - 9 min

Reproduction
------------

The stages repeat runs 15, 16 and 19, whose build folders were lost with the earlier host, so the figures
compared here are those that the records of those runs quote:

- ``tpr``'s detailed route went through run 15's violation counts (18,250, 1,787, 977, 13, 0), and its ECO
  route through run 15's (18,491, 1,737, 1,086, 24, 10, 10, 0).
- ``tpr_wb``'s detailed route went through run 16's (19,060, 1,703, 994, 22, 6, 6, 0). Its ECO route
  went through 19,580, 1,829, 1,139, 26, 12, 12 and 0; no earlier record quotes those counts.
- The ECOs gave run 19's cells and buffers: ``tpr`` 108 new or resized cells, 6 removed, no slew buffer;
  ``tpr_wb`` 91 and 10, and the slew buffer ``eco_slew22119`` at x 152.7 y 128.4 um on ``net21519``.
- The layout picture drawn from ``tpr``'s final DEF by ``flow/layout_image.py`` is byte-identical to the
  committed picture of run 15 (``img/tpr_run15_routed.png``).
  The picture drawn in the same way from ``tpr_wb``'s final DEF is byte-identical to run 19's
  (``img/tpr_wb_run19_routed.png``), so neither picture is committed again.

Sign-off of tpr
---------------

``make``'s ``signoff run signoff/tpr.toml -j 4 --record`` began at 03:22, when ``tpr_wb``'s ECO route freed
the lock, and took 28 minutes. It wrote the same 17 figures as the record already held, so
``signoff.csv`` did not change:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 660 s
   PASS  electrical   13 of 13 items passed, 831 s
   PASS  slack        36 of 36 items passed, 832 s
   PASS  ir           2 of 2 items passed, 1170 s
   PASS  drc          3 of 3 items passed, 1665 s
   PASS  mutants      2 of 2 items passed, 1692 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tpr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   check_scan_shift: pass scan_chains_shifted 16
   check_four_state: pass unknown_control_outputs 0
   check_cells: pass slvt_share_pct 2.0 utilization_pct 52.1
   check_port_clocks: pass port_clock_offset_ps 55.4
   check_m7_tracks: pass m7_top_track_shapes 0 m8_m9_signal_shapes 0

``check_abstract`` passed on the LEF abstract of each revision in the views stage.

Sign-off of tpr_wb
------------------

``make``'s ``signoff run signoff/tpr_wb.toml -j 4 --record`` followed ``tpr``'s own checks and ended at
04:33, beside the two ``--release`` runs below. It wrote run 19's 18 figures, so ``signoff.csv`` holds
exactly the figures already committed:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 223 s
   PASS  equiv        6 of 6 items passed, 245 s
   PASS  electrical   13 of 13 items passed, 732 s
   PASS  slack        36 of 36 items passed, 734 s
   PASS  ir           2 of 2 items passed, 1562 s
   PASS  drc          3 of 3 items passed, 2151 s
   PASS  mutants      2 of 2 items passed, 2199 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tpr_wb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   check_scan_shift: pass scan_chains_shifted 16
   check_four_state: pass unknown_control_outputs 0
   check_cells: FAIL slvt_share_pct 2.9 utilization_pct 58.0
   FAIL: utilization 58.0%, above 54%
   check_port_clocks: pass port_clock_offset_ps 50.5
   check_m7_tracks: pass m7_top_track_shapes 0 m8_m9_signal_shapes 0

``make`` therefore ends with an error, on ``check_cells`` alone: the utilization miss that stays open after
runs 18, 20 and 21.

Release bars
------------

``signoff run --release -j 4`` was run on each revision in the same clone, in an output folder of its own,
once the revision's final database and views existed and no router was running. ``tpr_wb``'s ran from 03:32
to 04:06, beside ``tpr``'s recorded sign-off. Its record check read ``signoff.csv`` as commit b41200a holds
it, with the ``tpr_wb`` figures that run 17 recorded (setup +4.3 ps, hold +9.9 ps against this run's +4.9 and
+10.1 ps), since ``make``'s recorded sign-off had not yet rewritten them:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 219 s
   PASS  slack        36 of 36 items passed, 931 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tpr_wb: 30 passed; not applicable: antenna, rebuilt, levels, faults

``tpr``'s ran from 04:07 to 04:35, beside ``tpr_wb``'s recorded sign-off, and compared its figures with
those recorded by this run's own sign-off:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 576 s
   PASS  slack        36 of 36 items passed, 577 s
   PASS  ir           2 of 2 items passed, 1532 s
   PASS  drc          3 of 3 items passed, 1689 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tpr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both revisions pass the release bars, with nothing open in ``signoff/pending``. This is release 1.0, from
commit b41200a.

Figures
-------

Every sign-off figure that the README quotes came out the same as before:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tpr``, run 23
     - ``tpr_wb``, run 23
   * - Setup at SS
     - +7.5 ps (7.539)
     - +4.9 ps (4.879)
   * - Hold at FF
     - +6.7 ps (6.69)
     - +10.1 ps (10.101)
   * - Worst slew at SS, pins over
     - 252.9 ps, 0
     - 262.5 ps, 0
   * - Capacitance pins over
     - 0
     - 0
   * - Clock slew at TT
     - 48.8 ps
     - 44.5 ps
   * - Port registers about the mean arrival, ``clk`` at SS
     - 55.4 ps (own check 55.4)
     - 50.5 ps; 50.9 ps for ``scan_clk`` (own check 50.5)
   * - IR drop, VDD and VSS
     - 2.26%, 2.72%
     - 2.33%, 2.46%
   * - Cell area, utilization (``check_cells``)
     - 9,725.6 um2, 52.1%
     - 11,630.0 um2, 58.0% (fails against 54%)
   * - Wire, power
     - 610,526 um, 139.8 mW
     - 703,379 um, 142.0 mW

The figures rest on the SRAM macros' typical-only views and are estimates.

Not run or not compared
-----------------------

- The build folders of runs 15, 16 and 19 were lost with the earlier host, so the final DEF, netlists, GDS
  and views of this run were not compared with theirs byte for byte. The comparison rests on the router and
  ECO figures that those runs' records quote, on the layout pictures, and on the sign-off figures recorded
  in ``signoff.csv``, which the record check compares.
- Of the views, only the LEF abstracts are read by a check in ``make`` (``check_abstract``). The Liberty
  models, SPEF and SDC files were built and read by nothing in this run.
- ``make own-checks-negative`` and ``make model`` are not part of ``make signoff`` and were not run.
