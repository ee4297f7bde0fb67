Integration notes
=================

These notes are for placing ``tpr`` in the chip. The ports and their behaviour are in the interface document,
and the plan behind the numbers below is in the specification.

Outline and pins
----------------

The block is a rectangle 1.3 times taller than wide. The base revision and the weighted-balancing revision
``tpr_wb`` have the same outline and the same pin shapes and positions, so either can be dropped into the
same slot. The intake pins are on the west edge, the cluster ports and their returns on the east edge with
cluster 0 in the northern eighth and cluster 7 in the southern eighth, the order-token and AXI4-Lite pins on
the south edge, and ``clk``, ``axi_phase``, ``rst_n`` and the scan pins on the north edge with ``clk`` at its
middle.

Routing over the block
----------------------

The block routes signals on M1 to M7. Every third M7 track, counted from the block's west edge, is left free
over the whole block for the chip's command and geometry-broadcast routes. The abstract carries an
obstruction on every block-owned M7 track and none on the top-owned ones. M8 and M9 carry the block's power
straps, and the power pins ``VDD`` and ``VSS`` are on M9.

Power
-----

The M9 straps run north-south, 1.6 um wide on a 10.8 um pitch, with ``VDD`` centred at x = 6.36 um and
``VSS`` at x = 3.16 um plus multiples of the pitch. The chip's bump array over the block is not fixed, so the
block's static drop is computed with each rail fed at twelve points on its own M9 straps, 54 um apart in both
directions, and the ``VSS`` points half a pitch east of the ``VDD`` points:

.. list-table::
   :header-rows: 1

   * - Rail
     - x (um)
     - y (um)
   * - ``VDD``
     - 6.36, 60.36, 114.36
     - 27, 81, 135, 189
   * - ``VSS``
     - 35.56, 89.56, 143.56
     - 27, 81, 135, 189

Points rather than whole straps are fed because feeding a strap along its length hides the strap's own
drop. The block is the only level, so the whole 3% of 0.63 V per rail is its own.

Clocks
------

``clk`` is the only clock pin. The chip must drive ``axi_phase`` high in exactly the ``clk`` cycles that
begin on a rising edge of its AXI4-Lite clock, and keep it toggling while either reset is held. The block then
makes its own ``axi_clk`` with a clock gate on ``clk``, aligned with the chip's AXI4-Lite clock, and times
the ``s_axil_`` ports against it. There is no second clock pin and no skew to hold between clock pins.

Resets
------

``rst_n`` is the front-end reset and must reset the eight geometry clusters and primitive reassembly in the
same cycle, because the block discards queued batches whose tokens may have left already. ``s_axil_aresetn``
may be asserted alone. Configuration registers keep their values through a reset of either domain alone and
are reset only when both resets are held together, as at power-up. Software must write ``CLUSTER_ENABLE``
(and, in ``tpr_wb``, the weights) before traffic starts on a harvested part.

Test
----

The block has 16 scan chains from ``scan_in[15:0]`` to ``scan_out[15:0]``, shifted on ``clk`` at up to
100 MHz with ``scan_en`` high. Chains are built of SDFH flops, which have only an inverted output, so data
inverts through each flop of a chain. ``scan_en`` must be low in functional operation.

Timing views
------------

The SRAM macros have typical-corner views only. Their timing carries a 10% derate, and every timing figure
that rests on them, at any corner, is an estimate.
