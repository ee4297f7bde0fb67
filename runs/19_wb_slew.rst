Run 19: tpr_wb's slew miss mended in the ECO, both revisions signed off again
=============================================================================

Run 19 is ``make -j 2 signoff SIGNOFF_RECORD="tpr tpr_wb"`` at commit 54770da in the build folder of run 17,
so every stage whose inputs did not change was kept by its content stamp. Only ``flow/eco.tcl`` and the ECO
stage's settings changed, so both revisions restarted from their ECO stage.

Cause
-----

Run 17's ``tpr_wb`` failed slew on five AO21 input pins of ``net21519`` (worst 359.5 ps at SS against 320).
The databases of each stage show where the net came from:

- After hold repair (``repair_hold.odb``) a placement buffer at x 130.0 y 60.5 um drove the five loads at
  x 152 to 153 um and y 100 to 137 um, about 100 um away, beyond the queue macros' column.
- The global-route stage's repair put two wire buffers on that net, ``wire21521`` (BUFx12f) at x 94.6 y 52.1
  and ``wire21520`` (BUFx16f) at x 94.5 y 175.0 um, both outside the net's pin box. Detailed placement moved
  no cell further than 8 um in that stage, so the buffers were inserted there, along the net's global route,
  which ran west of the constant store and back.
- ``wire21520`` then drove the five loads over about 220 um of routed wire, 120 um of it on M2 and M3, for a
  pin box of 59 by 75 um. The detailed route and the ECO route routed it the same way to within 2 um a layer.

On the detailed route's extracted wires the five pins read 353.7 to 365.6 ps at SS. The ECO's
``repair_design`` found 68 slew violations, inserted 62 buffers in 58 nets and left these five pins at
358.4 to 365.6 ps: it buffers a net by its Steiner tree, which here is far shorter than the route, so it saw
no need to buffer this one. ``tpr``'s ECO, on the same scripts, left no pin over 272.9 ps.

Fix
---

After ``repair_design``, the ECO reads the slew report at each of its corners on the extracted wires; every
net with a load pin still above the limit less ``ECO_SLEW_MARGIN`` (5%) gets one buffer
(``ECO_SLEW_BUFFER``, BUFx4) at the centre of those pins, which then drives them alone. The 5% covers the ECO
route: in run 17 the pins whose nets the ECO left alone moved by up to +2.8% from the detailed route's
extraction to the sign-off's. A report line it cannot parse, a report with no pin rows or a full report that
may have left pins out stops the stage.

.. code-block:: text

   tpr_wb, logs/eco.log:
   eco: net21519, 5 load pins over 95% of the slew limit, worst 365.6 ps; buffer eco_slew22119 at x 152.7 y 128.4 um, 104.1 um from wire21520
   eco: 1 nets over the slew limit less margin after the repair given a buffer at their loads
   tpr, logs/eco.log:
   eco: 0 nets over the slew limit less margin after the repair given a buffer at their loads

``tpr``'s ECO database is byte-identical to run 17's (SHA-256 4acf73ec...), so its hold pass, ECO route,
final database, GDS and views were kept.

In the final database ``net21519`` now runs 105 um, mostly on M6 and M7, from ``wire21520`` to the new
buffer, whose input reads 60.1 ps at SS; the five loads read 54.3 to 58.1 ps.

Stages of tpr_wb
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - ECO
     - 3 min
   * - ECO hold pass
     - 15 min
   * - ECO route
     - 95 min, about 25 of them waiting for the lock behind ``tpr``'s sign-off; 0 violations
   * - finishing, GDS, views
     - 10 min

Sign-off
--------

``tpr``: SIGNOFF PASS, 28 groups passed (``record`` not compared, since the run wrote the record), and every
own check passed, with run 17's figures.

``tpr_wb``'s whole sign-off failed one item, the pending row that it no longer needed:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 817 s
           fail pending/*: nothing fails under the pending row tpr_wb:electrical: remove the row
   SIGNOFF FAIL tpr_wb (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record

Its slew items read ``0 pins over; worst _115114_/A1 0.2625 ns (at most 0.32)`` at SS in both modes. The row
was removed (signoff/pending is empty), and ``tpr_wb``'s whole sign-off was run again on the same files at
commit b41200a (``signoff run signoff/tpr_wb.toml -j 4``, its own output folder), which compared the figures
that the first run had recorded:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 788 s
   PASS  frozen       3 of 3 items passed, 158 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tpr_wb: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks on the same database (run in the first pass) passed, except ``check_cells``: utilization
58.0% against 54% (runs 18, 20 and 21 give the three attempts).

.. list-table::
   :header-rows: 1

   * - Class (``tpr_wb``)
     - Run 17
     - Run 19
   * - Setup at SS
     - +4.3 ps
     - +4.9 ps
   * - Hold at FF
     - +9.9 ps
     - +10.1 ps
   * - Slew pins over 320 ps
     - 5 (worst 359.5 ps)
     - 0 (worst 262.5 ps)
   * - Capacitance pins over
     - 0
     - 0
   * - Clock slew
     - 42.9 ps
     - 44.5 ps
   * - Port registers about the mean arrival
     - 51.8 ps
     - 50.9 ps (own check at SS: 50.5 ps)
   * - IR drop, worst rail
     - 2.46%
     - 2.46%
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - Cells placed
     - 87,848
     - 87,849
   * - Cell area
     - 11,629.9 um2
     - 11,630.0 um2
   * - Utilization (``check_cells``)
     - 58.0%, fails
     - 58.0%, fails
   * - Wire
     - 703,547 um
     - 703,379 um
   * - Power
     - 141.97 mW
     - 141.97 mW

The figures rest on the SRAM macros' typical-only views and are estimates. The layout picture is
``runs/img/tpr_wb_run19_routed.png``.

Release bars on run 19's tpr_wb
-------------------------------

``signoff run signoff/tpr_wb.toml --release -j 4`` on the same files at commit b41200a, before the release
run, gave:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tpr_wb: 30 passed; not applicable: antenna, rebuilt, levels, faults

This is not the release verdict, which comes from the release run of both revisions from a clean checkout.
``--release`` was not run on ``tpr`` here.
