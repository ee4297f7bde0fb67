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
     - started at 07:32
   * - finishing and GDS
     - 3 min
     - --

Reproduction
------------

Every stage of ``tpr`` that has a figure to compare gave run 15's. The global-route logs are equal line for
line apart from times, the detailed route and the ECO route went through the same violation counts in every
iteration, and the ECO and its hold pass gave the same slacks and cell counts. The final DEF and netlist are
byte-identical to run 15's, and KLayout's layout comparison finds the two GDS files equal apart from their
dates. Run 15's sign-off, SIGNOFF PASS, was made on those same files.

``tpr_wb``'s detailed route went through run 16's violation counts (19,060 down to 0), and its ECO gave run
16's slacks and cell counts.

Not yet run
-----------

At the time of this record the run had not finished: ``tpr_wb``'s ECO route, finishing, GDS and views, and the
sign-off and own checks of both revisions were still to come.
