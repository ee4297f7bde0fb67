Run 27: the ECO's extraction and a fourth ECO route of the changed nets alone
==============================================================================

Run 26 left the ECO route routing the whole block again, because three routes of the ECO's nets alone, with
every other wire kept, had marked 1.9 million violations or crashed (runs 10, 14 and 26). This run found the
cause of the violations, fixed it, and routed ``tpr``'s ECO nets alone once more from run 26's detailed
route. The route passed the first two iterations and then stopped on a different error, so the ECO route of
release 1.1 stays. Every stage before the ECO is run 26's, copied into a build folder of its own.

Cause
-----

OpenROAD's design-rule checker (``drt::check_drc``) was run in one window of 60 x 60 um (x 40 to 100 um, y 60
to 120 um) on three databases of ``tpr``:

.. list-table::
   :header-rows: 1

   * - Database
     - Markers in the window
   * - Run 26's detailed route
     - 111 (80 end-of-line keep-out, 20 metal spacing, 11 others)
   * - Run 26's hold-pass database, the input of the ECO route
     - 56,176 (shorts, minimum area and rectangle-only at the report's cap of 10,000 each)
   * - Run 26's detailed route after ``extract_parasitics`` alone, written back
     - 56,343

.. code-block:: text

   violation type: Short
     srcs: net:net8060 net:u_order_table.g_bank\[0\].u_bank.read_data\[55\]
     bbox = (43.6320, 60.6270) - (43.6500, 60.6450) on Layer M3

``extract_parasitics`` writes every routed wire of the database again. The net above, for example, holds the
same 13 shapes before and after, walked in another order, and its encoded wire gives a count of 32 before and
6 after. The rewritten wires read back with shorts at their vias all over the block. The ECO stage and its hold pass both
extracted their SPEF in the session that then wrote the database, so every wire that the ECO route kept was
one of these. A whole-block ECO route takes every wire out and never reads them, which is why it was clean.
The small block on which the recipe had routed cleanly in run 26 was given no extraction.

Fix
---

Commit aa9a749 extracts each ECO stage's SPEF in a session of its own (``flow/extract.tcl``), which reads the
routed database and writes no database, and make runs it ahead of the ECO and its hold pass. The SPEF that
it wrote from run 26's detailed route equals the one that the ECO had extracted itself, apart from its date
line, and the ECO and its hold pass then made run 26's edits again: 124 new or resized cells and 7 removed,
213 nets, and 126 nets in the hold pass. The hold pass's database read 111 markers in the same window, as
the detailed route. Commit 29dd174 gave the ECO back its record of the nets whose pins changed, whose wires
must go too when every other wire stays.

Route of the changed nets alone
-------------------------------

.. code-block:: text

   eco: 339 nets to route, the wires of 70985 kept
   [INFO DRT-0199]   Number of violations = 4165.
   [INFO DRT-0267] cpu time = 04:10:28, elapsed time = 00:22:20, memory = 27791.53 (MB), peak = 31522.81 (MB)
   [INFO DRT-0199]   Number of violations = 2007.
   [INFO DRT-0267] cpu time = 04:06:54, elapsed time = 00:21:56, memory = 28455.18 (MB), peak = 31971.52 (MB)
       Completing 70% with 1985 violations.
   [ERROR DRT-1231] Pin g_cluster\[3\].u_port.factors\[18\]$_DFF_P_/SI does not have access point
   eco_route 3364 s, exit 1

The first two iterations went as expected on a routed block: every worker window of the die is loaded and
checked, so each took as long as in a whole route (16.6 and 25.2 minutes in run 26's whole-block ECO route of
``tpr``), and only the nets without a wire were routed. The third stopped on
``g_cluster[3].u_port.factors[18]``, whose cell the ECO had neither moved nor resized and whose scan-input net
``_04808_`` kept its wire and guides, with the same three pins. The router finds no access point for a pin
inside a worker's window and stops the command. Why this pin has none there was not found.

This is the fourth route of the changed nets alone that has failed on this block. Its first two iterations
took 44 minutes, against 42 in a whole route, so routing the changed nets alone would save little time at
this size even once it completes. Commit 73f00fd restores the whole-block ECO route and keeps the
extraction in a session of its own.

Whole-block ECO route with the extraction in a session of its own
------------------------------------------------------------------

Commit 73f00fd ran ``tpr``'s ECO and hold pass again with the extraction in a session of its own and the
whole-block ECO route: 124 new or resized cells and 7 removed, 213 nets, and 126 nets in the hold pass, as in
run 26. The ECO route went from 18,030 markers to 0 in seven iterations (18,030, 1,720, 1,080, 17, 1, 1, 0),
as in run 26, in 80 minutes (65 in run 26, with ``.ci/run`` beside it for part of this one). The finishing
stage then read run 26's figures, and the final DEF equals run 26's apart from its header:

.. code-block:: text

   slow setup worst slack 13.5
   fast hold worst slack 7.9
   finish: no pin over its slew or capacitance limit at slow, typical, fast

So the database that sign-off judged in run 26 is also the one that this flow makes, and the GDS, views and
sign-off were not run again.

``.ci/run`` passed on commit 73f00fd in a fresh clone with an empty ``HOME`` and a bare environment:
``ci: 8 passed, 0 failed``.

Not run
-------

- The ECO route of the changed nets alone on ``tpr_wb``.
- A second try of that route with the wire of ``_04808_`` taken out as well. Each try costs about an hour
  before the third iteration, and another pin may stop the next one.
