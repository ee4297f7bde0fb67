Run 18: where tpr_wb's added area sits, and two restructurings of the weighted pick
====================================================================================

``tpr_wb`` sits at 58% of the core after global route (run 16), against the 54% at which the outline was
sized with the final drop's estimated 8% of added logic. Reaching 54% in the frozen outline would take about
1,300 um2 out of its 11,800 um2 of cells. This run measured where the added logic sits, by synthesis only, and
tried the two restructurings of the weighted pick that keep its behaviour exactly.

Breakdown
---------

Each unit below ``tpr`` was synthesized as a module of its own with the flow's libraries and script, so the
totals are some 12% above the flow's flat figures (7,137.8 and 8,842.8 um2), while the difference between the
revisions agrees with the flat one (+1,749 against +1,705 um2). Areas leave out the macros.

.. list-table::
   :header-rows: 1

   * - Unit
     - Base (um2)
     - ``tpr_wb`` (um2)
     - Difference (um2)
     - Flops added
   * - ``tpr_arbiter``
     - 1,606.1
     - 3,298.9
     - +1,692.8
     - 338
   * - ``tpr_axil_regs``
     - 122.5
     - 168.3
     - +45.9
     - 52
   * - every other unit (the same RTL in both)
     - 6,285.8
     - 6,296.2
     - +10.4
     - 0

Inside the arbiter, the sum multipliers (eight, cost times weight with the scaled load on the accumulate
input) take about 873 um2 more than the base's adders, 239 um2 of it because the multiplicand is 22 bits wide
for the reload product. The completion multipliers and their 160 C6 flops take about 492 um2, the scaled
loads' subtractors for both outcomes of the pick about 362 um2, and the unscaled pick adder about 100 um2.
The rescaling of the waiting batch and of completions in flight costs nothing beyond these, because the sum
multiplier runs every cycle and completions are scaled as they arrive.

Restructurings tried
--------------------

1. The sum multiplier takes a 16-bit multiplicand. In the first cycle of a reload it takes the load's low 16
   bits, and the upper six bits, scaled modulo 64 by a 6 x 4 multiplier, enter on its accumulate input. The
   low 22 bits of the product, which the scaled load keeps, equal the 22 x 4 product's.
2. The unscaled pick charge is formed from the rest difference plus the cost, which removes one 24-bit adder
   a cluster.

Both changes together, in ``rtl/tpr_arbiter.sv`` under the weighted branch alone, gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``tpr_wb`` cell area, flat synthesis (um2)
     - 8,842.8
     - 8,730.6 (-112.3, -928 cells)
   * - arbiter, units synthesized apart (um2)
     - 3,298.9
     - 3,099.9 (-199.0)
   * - pick loop slack at SS, unplaced (ps)
     - +377.1
     - +367.4
   * - base netlist
     - --
     - byte-identical
   * - ``signoff run signoff/tpr_wb.toml --only bench``
     - --
     - PASS, 15 of 15 items

The original and the changed arbiter were also run side by side in Verilator for nine seeds of 2 million
cycles each, with about 45,000 reloads a seed, and no output differed. Two other equivalent codings of the
same changes gave -46 and -69 um2 in the flat synthesis, because the mapping of the rest of the block moves
with them. Moving the completion multiply behind the C6 register was priced too, and added 76.5 um2.

Decision
--------

The changes save about 0.35 to 0.9 points of utilization, against the four needed, so they are not taken into
the RTL, which would mean a new layout of ``tpr_wb``. The rest of the weighted logic, about 1,600 um2, is what
the one-cycle pick needs: two products a cluster each cycle and both outcomes of the scaled load. ``tpr_wb``
stays above 54% in this outline, limited by the drop's measured logic, 23.9% of the base's at synthesis
against the 8% on which the outline was sized.

Not run
-------

No placement or later stage was run on the changed RTL, and no sign-off check other than the bench.
