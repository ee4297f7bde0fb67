Run 17: release run of both revisions from a clean checkout
===========================================================

Run 17 is one ``make -j 2 signoff SIGNOFF_RECORD=tpr_wb`` in a fresh clone of commit c1027c8, started at
03:14 with an empty build folder. It builds both revisions through every stage to GDS and their views, then
runs the whole sign-off and the own checks of each. The two revisions' stages run side by side on four
threads, and the detailed routes, ECO routes and sign-off runs take turns under one lock, because a router
holds up to 33.9 GB and a sign-off run at four cores rose to 13 GB, on a machine of 47 GB. Stage times in
``logs/times.txt`` include the wait for that lock.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - ``tpr``
     - ``tpr_wb``
   * - synthesis to hold repair
     - 22 min
     - 37 min
   * - global route
     - 20 min
     - 47 min
   * - detailed route
     - 69 min
     - 82 min, after 27 min of waiting for the lock
   * - ECO and its hold pass
     - 6 min
     - 20 min
   * - ECO route
     - 65 min, after 76 min of waiting
     - 70 min, after 45 min of waiting
   * - finishing and GDS
     - 3 min
     - 3 min

Reproduction
------------

Every stage of ``tpr`` that has a figure to compare gave run 15's. The global-route logs are equal line for
line apart from times, the detailed route and the ECO route went through the same violation counts in every
iteration, and the ECO and its hold pass gave the same slacks and cell counts. The final DEF and netlist are
byte-identical to run 15's, and KLayout's layout comparison finds the two GDS files equal apart from their
dates. Run 15's sign-off, SIGNOFF PASS, was made on those same files.

``tpr_wb``'s detailed route went through run 16's violation counts (19,060 down to 0), and its ECO gave run
16's slacks and cell counts.

Sign-off of tpr
---------------

``signoff run signoff/tpr.toml`` in the release run gave the same figures as run 15, and its record check,
against the figures that run 15 recorded, passed:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tpr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +7.5 ps at SS, hold +6.7 ps at FF, IR drop 2.72% (worst rail), clock slew 48.8 ps, port registers
55.4 ps, 139.83 mW, 9,725.6 um2 of cells, 52.1%. Every own check passed:

.. code-block:: text

   check_scan_shift: pass scan_chains_shifted 16
   check_four_state: pass unknown_control_outputs 0
   check_cells: pass slvt_share_pct 2.0 utilization_pct 52.1
   check_port_clocks: pass port_clock_offset_ps 55.4
   check_m7_tracks: pass m7_top_track_shapes 0 m8_m9_signal_shapes 0

Sign-off of tpr_wb
------------------

``tpr_wb``'s ECO route ended with no violation, and its final database holds 87,848 cells at 58%. Its whole
sign-off, recorded into ``runs/signoff.csv``, failed two groups of 29:

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 69 s
           fail constant_output: 1 constant outputs not listed under [[allow]] what = "constant_output": s_axil_bresp[0]
   FAIL  electrical   7 of 13 items passed, 1097 s
           fail slew/func/SS: 5 pins over; worst _081086_/A1 0.3595 ns (at most 0.32), _082610_/A1 0.3525 ns (at most 0.32)
   PASS  frozen       3 of 3 items passed, 248 s
   PASS  ir           2 of 2 items passed, 1344 s
   PASS  drc          3 of 3 items passed, 2229 s
   SIGNOFF FAIL tpr_wb (not signed off): 27 passed; failed: structure, electrical; not applicable: antenna, rebuilt, levels, faults, record

The structure miss was the configuration's: ``tpr_wb`` answers a write with OKAY or SLVERR, so ``BRESP[0]``
is constant, and only ``RRESP`` was listed. With ``BRESP[0]`` listed (commit 9aaa100), ``--only structure``
on this run's database passes. The slew miss is five AO21 inputs on one net, ``net21519``, driven by the
repair buffer ``wire21520`` (BUFx16f), at 359.5 ps in every mode and corner against 320. The buffer sits at
x 94.4, y 175.0 um and its loads at x 153 um, 75 to 100 um away, so the slew comes from the net's length.
The ECO repairs slew 25% inside the limit on the detailed route's extraction, and the ECO route then routes
every net again. Why that repair left this net has not been found.

Setup is +4.3 ps (``in_valid[1]`` to ``u_intake.head[8]``), hold +9.9 ps at FF in the shift mode, IR drop
2.46% on the worst rail, clock slew 42.9 ps, port registers 51.8 ps, 141.97 mW, 11,629.9 um2 of cells and
703,547 um of wire, all from the sign-off's figures. ``frozen`` shows the base's ports, pins and outline.

Of the own checks, ``check_scan_shift`` (16 chains), ``check_four_state``, ``check_port_clocks`` (51.4 ps)
and ``check_m7_tracks`` passed, and ``check_cells`` failed:

.. code-block:: text

   check_cells: FAIL slvt_share_pct 2.9 utilization_pct 58.0
   FAIL: utilization 58.0%, above 54%

The layout picture of ``tpr_wb``'s final database is ``runs/img/tpr_wb_run17_routed.png``.

Not run
-------

The make ended at 10:03 with exit 2, from ``tpr_wb``'s sign-off and ``check_cells``, after 6 h 49 min.
Neither revision's ``signoff run --release`` has been run, and release 1.0 is not stated.
