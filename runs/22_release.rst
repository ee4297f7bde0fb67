Run 22: release run of both revisions from a clean checkout
===========================================================

Run 22 is one ``make -j 2 signoff SIGNOFF_RECORD="tpr tpr_wb"`` in a fresh clone of commit b41200a with an
empty build folder. It builds both revisions through every stage to GDS and their views, then runs the whole
sign-off and the own checks of each. The detailed routes, ECO routes and sign-off runs take turns under one
lock, as in run 17.

The run was started at 14:22. The host stopped it at 15:40, with ``tpr`` in its detailed route and
``tpr_wb`` in its global route, and the same command was started again in the same folder at 15:46. The
content stamps kept every stage that had finished, and the two stopped stages ran again from their saved
inputs. All build stages of both revisions then finished. The run was stopped a second time at about 20:56,
in ``tpr``'s sign-off, and the host was then replaced: the build folder, which lies outside the checkout,
was lost with it, so the run cannot be resumed and gives no sign-off verdict. The release run was started
again from an empty build folder as run 23.

Stages
------

Times are each stage's own, without the wait for the lock. ``tpr``'s ECO route waited 77 minutes behind
``tpr_wb``'s detailed route, and ``tpr_wb``'s ECO route 46 minutes behind ``tpr``'s.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``tpr``
     - ``tpr_wb``
   * - synthesis to hold repair
     - 21 min
     - 39 min
   * - global route
     - 25 min
     - 47 min
   * - detailed route
     - 69 min
     - 82 min
   * - ECO and its hold pass
     - 6 min
     - 20 min
   * - ECO route
     - 67 min
     - 84 min
   * - finishing, GDS and views
     - 7 min
     - 6 min

Reproduction
------------

Both revisions repeat run 19. Every stage log of ``tpr`` and of ``tpr_wb`` equals the one in run 19's build
folder line for line apart from times and the checkout's path. For ``tpr``, run 19 ran only the ECO again
and kept run 17's other stages, so those are run 17's logs. The detailed routes and ECO routes went through
the same violation counts in every iteration, and the ECOs gave the same slacks, cells and buffers
(``tpr_wb``'s slew buffer ``eco_slew22119`` at x 152.7 y 128.4 um among them).

The final DEF and netlist of each revision are byte-identical to run 19's (for ``tpr``, run 15's), and
KLayout's layout comparison finds each GDS equal to run 19's apart from its dates. Of the views, the LEF
abstracts, netlists, Liberty models and SDC files of both revisions are byte-identical to run 19's, and the
SPEF files differ only in their date line.

The saved databases are not byte-identical to run 19's from the global route on. For ``tpr``'s global
route, both databases written out again as DEF and as routing guides compare equal, and the two files
differ in length by 136 bytes from an offset near 1 MB. What those bytes hold was not traced.

Sign-off
--------

``make`` began ``tpr``'s recorded sign-off at about 20:47, once ``tpr_wb``'s ECO route had released the
lock. Its ``equiv`` group passed (6 of 6 checks, 238 s) before the stop. No other group finished, and no
figure of this run is recorded in ``signoff.csv``.

Not run
-------

- The sign-off of ``tpr`` beyond its ``equiv`` group, the sign-off of ``tpr_wb``, and the own checks of
  both revisions: stopped, then lost with the host.
- ``signoff run --release`` on either revision: it was to follow the recorded sign-off.
- The comparison files written for the reproduction above (stage logs, DEF, netlists, GDS and views against
  run 19's) were in the lost build area; the findings above are as they were read during the run.
