Run 12: cloned port clock gates, scan order by clock leaf, third grid
=====================================================================

Run 12 rebuilds the base from synthesis with three changes, each aimed at a class that run 10 left open:
the port registers' clock, the hold buffers on scan hops, and the static drop. It ran in ``build/tpr12``
beside run 10's ECO, and its global route failed with 81 overflows at the east band's macro channel. A first start from commit cc53b40 was
stopped in global route once the clock-slew fix below was committed, and the run was started again from the
tree at ddb7ae1.

Port registers
--------------

On run 10's database after global-route repair, ``check_port_clocks`` read:

.. code-block:: text

   port_clocks slow cl_      1304 registers on clk     insertion 367.2 to 458.9 ps, spread 91.7, clk mean 394.1, offset 64.7 (limit 58.8)
   FAIL: slow cl_: a port register lies 64.7 ps from the mean arrival of clk, above 58.8
   port_clocks slow scan_in    16 registers on clk     insertion 379.2 to 457.7 ps, spread 78.5, clk mean 394.1, offset 63.6 (limit 58.8)

The tree log showed the cluster ports' gated branches 70 to 138 ps after the free registers before
balancing. Each of those gates drove 42 to 144 registers through a subtree of its own, and sat at the end of
the register tree. Moving its clock pin up one level a round could not take out a whole subtree.

Every clock gate that clocks a port register, the AXI4-Lite gate aside, is now cloned before the tree into
groups of at most 12 registers, with each clone placed amid its group, so no buffer sits under it (28 gates,
280 clones). After the tree each clone moves to the ungated clock net within 40 um whose arrival puts its
registers nearest the mean at SS. The first version of this left 27 clock nets above the 45 ps target at SS
(60.8 ps worst), because up to 12 clones hung on one leaf net by 50 to 98 um of wire. The tree stage now
measures each net that gains a clone, strengthens its driver, and sends the farthest clone back once the
driver is the strongest. The slew repair also runs after legalization, which had moved the root buffers of
eight gated nets up to 15 um from their gates.

Scan hops
---------

Each scan hop on run 10's hold-repaired database was classed by the clock nets of its two flops:

.. list-table::
   :header-rows: 1

   * - Hop
     - Hops
     - Buffers on the hops
   * - same leaf net
     - 3,930
     - 183
   * - same clock gate, other leaf
     - 2,223
     - 1,280
   * - other gate or free tree
     - 4,164
     - 3,866

A hop inside one leaf almost never needs a hold buffer. The chains, stitched after placement, knew nothing of
the leaves. A stage after the tree (``flow/scan_order.tcl``) now stitches them again with the flops of each
leaf consecutive, in the same strips, and starts and ends each chain on a flop within 20 ps of the mean
arrival. It removes the repair buffers that were left without a load on the old hops. In run 12:

.. code-block:: text

   scan_order: 10333 flops in 16 chains of 645 to 646
   scan_order: chain ends within 18.9 ps of the mean arrival
   scan_order: hop length 26640 um, 1342 leaf changes after

Power grid
----------

An own static analysis on run 10's placement (the sign-off's layer resistances, run 08's instance powers,
only the feed points as sources) put the second grid at 2.74% on ``VDD`` and 2.63% on ``VSS``. The worst
``VDD`` path lost 48% on M8, 17% on M9, and 21% on the M1 and M2 rails. The third grid doubles the core's M5
straps to a 2.7 um pitch, puts the macros' M5 straps at 1.152 um, and adds three pairs of 0.48 um M9 straps in
each 10.8 um pitch. Four designs were judged this way:

.. list-table::
   :header-rows: 1

   * - Design
     - ``VDD``
     - ``VSS``
     - M5 under supply metal
   * - second grid (run 10)
     - 2.74%
     - 2.63%
     - 10.3%
   * - core M5 2.7 um, M9 all 0.48 um straps
     - 2.41%
     - 2.20%
     - 16.2%
   * - core M5 5.4 um, macro M5 and M9 as committed
     - 2.47%
     - 2.47%
     - 13.5%
   * - committed
     - 2.17%
     - 1.99%
     - 19.5%

These are estimates on the typical-only SRAM views, and not the sign-off's figures.

Results to global route
-----------------------

Flow figures on placement parasitics, against run 10 at the same stage:

.. list-table::
   :header-rows: 1

   * - Item
     - Run 10
     - Run 12
   * - worst clock slew at SS, tree stage
     - 52.1 ps, 3 nets over 45 ps
     - 45.0 ps, none over
   * - port registers about the mean, SS, tree stage
     - -29.7 to +74.0 ps
     - -29.2 to +37.1 ps
   * - chain ends about the mean, SS
     - 63.6 ps
     - 18.9 ps
   * - setup at SS after repair
     - +0.5 ps
     - +7.4 ps
   * - hold at FF after hold repair
     - +12.1 ps
     - +14.9 ps
   * - hold buffers after hold repair
     - 8,757
     - 6,168
   * - standard cells after hold repair
     - 71,011
     - 69,323
   * - cells and taps after hold repair
     - 9,801 um2
     - 9,761 um2
   * - clock buffers (``clkbuf*``)
     - 1,331
     - 1,932

The clones' enables fan out to several gates, so setup at SS read -238 ps before repair and +7.4 ps after.
The port-register figure after the tree is 37.1 ps against the 35 ps aimed at for routing's drift; the limit
is 58.8 ps. The worst clock net sits at exactly 45.0 ps, which leaves no margin below the stage's target.

Global route
------------

The global route did not converge. After 100 extra iterations it stopped with 81 overflows and the stage
failed, in 75 minutes:

.. code-block:: text

   M3              612408        290973           47.51%             0 /  1 /  8
   M4              864543        197527           22.85%             1 /  0 /  1
   M5              852687        286840           33.64%             0 /  2 / 27
   M6              701557        131061           18.68%             1 /  0 / 36
   M7              421445         50058           11.88%             0 /  1 /  9
   Total          3837460       1095704           28.55%             2 /  4 / 81
   [ERROR GRT-0116] Global routing finished with congestion.

All 68 congested gcells lie between x = 107 and 139 um, 65 of them in the channel between the two columns of
dispatch-queue macros (x = 130 to 139 um), where the cluster ports' wires cross the east band to their pins.
Over a macro only M5 and above are free, and the third grid put the macros' M5 straps at 1.152 um, each with
its M5-to-M6 vias. That took vertical M5 and horizontal M6 over the macros and at the channel's mouths.
After derating, the router's M5 resources fell from run 10's 922,985 to 852,687 and M3's from 634,433 to
612,408. Run 10, with the macro straps at 2.304 um, routed with no overflow.

Run 10's sign-off, which ended after this route, measured 2.56% on ``VDD`` and 2.91% on ``VSS`` with the
second grid, so the denser M5 was not needed. The grid now returns to run 10's M5 on the core and the macros
and keeps the narrow M9 straps, which take no signal track: on run 10's placement the own estimate gives
2.48% and 2.45% (M8 42% and M9 19% of the worst ``VDD`` path; M7 35% and M1 28% of the worst ``VSS`` path).
Run 13 starts from that grid with run 12's tree and scan order.

Not run
-------

Run 12 has no global-route database, so its detailed route and sign-off are still to come.
``check_port_clocks``, the scan shift and the grid's sign-off drop were not run on run 12's own databases; the
port and slew figures above come from the tree stage's log and from trials of the same scripts on run 10's
placement.
