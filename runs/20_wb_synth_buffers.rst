Run 20: tpr_wb without synthesis's fanout buffers (utilization, second attempt)
==============================================================================

``tpr_wb`` sits at 58.0% of the core in sign-off (runs 17 and 19) against the 54% for which the outline was
sized; 54% allows 10,541 um2 of cells and taps beside the macros, and run 19 has 11,825 um2, so 1,284 um2
would have to go. Run 18 (first attempt) priced two exact restructurings of the weighted pick at -112 um2.

Reason
------

Synthesis maps for delay and then buffers fanout for a fixed load without wires: ``tpr_wb``'s netlist holds
3,533 BUFx2 cells, 2,824 of them driving ten loads or more and 1,627 of them driven by another BUFx2. The
placement's repair then buffers the same nets again on their wires: run 17's final database holds 4,327
placement buffers beside them. Taking synthesis's buffers out before placement, as the stock flow does,
lets the placement's repair buffer each net once.

Change
------

On a scratch copy of the scripts at commit 54770da (not committed), ``flow/floorplan.tcl`` ran
``remove_buffers`` after reading the netlist and its constraints. The netlist was run 17's synthesized
netlist, byte for byte. The run went through hold repair, the stage at which the outline's area is taken, at
four threads.

Result
------

.. code-block:: text

   logs/floorplan.log:
   [INFO RSZ-0026] Removed 4083 buffers.
   experiment: 4083 buffers from synthesis, 0 left after remove_buffers
   Design area 15642 um^2 48% utilization.      (run 17: 15966 um^2)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17
     - Run 20
   * - Cells and taps after floorplan (design area less macros)
     - 9,037 um2
     - 8,713 um2
   * - Cells and taps after detailed placement (``check_cells``)
     - 10,283 um2, 53.2%
     - 10,265 um2, 53.1%
   * - Setup at SS after the clock tree, before repair
     - -323.1 ps
     - -263.7 ps
   * - Setup at SS after repair, placement estimates
     - +10.3 ps
     - +12.4 ps
   * - Cells and taps after hold repair (``check_cells``)
     - 11,650 um2, 57.4%
     - 11,635 um2, 57.4%

The 324 um2 that left with the buffers came back as placement and repair buffers: the placement's repair
buffers the same fanout on its wires, and saves 15 um2 net at hold repair. The change was not taken.

Not run
-------

No stage after hold repair, no sign-off check, and no run of ``tpr``.
