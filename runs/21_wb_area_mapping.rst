Run 21: tpr_wb's logic mapped for area (utilization, third attempt)
===================================================================

Reason
------

Of ``tpr_wb``'s 11,630 um2 of cells in run 19, 4,955 um2 are logic gates, against 3,497 um2 in ``tpr``.
Synthesis maps every gate for the shortest delay at SS. Run 18 measured the weighted pick loop at +377 ps
of slack at SS after synthesis, before placement, which suggested that the weighted logic could be mapped
for area and still meet the period after placement and repair.

Change
------

On a scratch copy of the scripts at commit 54770da (not committed), the ABC script in ``flow/synth.tcl`` was
``+strash;dch,-f;amap;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c`` in place of the delay mapping
``+strash;dch;map,-B,0.9;...``, for ``tpr_wb`` alone. The run went from synthesis to the repair stage at four
threads.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17
     - Run 21
   * - Synthesized cells
     - 72,053
     - 56,024
   * - Synthesized area, macros included
     - 15,630.8 um2
     - 14,333.8 um2
   * - Cells and taps after detailed placement (``check_cells``)
     - 10,283 um2, 53.2%
     - 9,283 um2, 50.1%
   * - Setup at SS after the clock tree
     - -323.1 ps
     - -351.6 ps
   * - Repair's first setup pass, start
     - -91.4 ps at 234 endpoints (clock-gate enables)
     - -274.7 ps at 541 endpoints (the scaled loads)
   * - Repair's first setup pass after 60 minutes
     - done in 11 minutes, +10.1 ps
     - -150.7 ps, TNS -29.9 ns, 541 endpoints; stopped by the stage's time-out (exit 124)

.. code-block:: text

   logs/repair.log, the last line before the time-out:
   1660* | 1 | 866 | 140 | 2 | 170 | +0.1% | -150... | u_arbiter.g_update\[7\].g_scaled.scaled_load_q\[21\]$_SDFF_PN0_/D

Mapping for area takes 1,000 um2 of cells out, enough for 54%, but the weighted pick loop, from the loads
through the Booth multipliers and the compare tree to the scaled-load registers, then misses the period by
275 ps, and the repair cannot recover it: the delay mapping is what gives that loop its slack. The change
was not taken.

Not run
-------

No stage after repair, no sign-off check, no area mapping of the other units alone, and no run of ``tpr``.
