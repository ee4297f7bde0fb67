Integration notes
=================

``tpr`` is placed in the chip as one hard block, 161.568 um wide and 210.060 um tall. It ships in two revisions,
the base revision ``tpr`` and the weighted-balancing revision ``tpr_wb``, which have the same outline, the same
pins and the same cell name ``tpr``, so either can be dropped into the same slot. The behaviour at the ports is
given in the interface document, and the plan behind the figures below in the specification.

The figures from layout in these notes are those of run 29, the layout that ships, unless they name another
run, and rest on the SRAM macros' typical-only views, so they are estimates. Run 10 derived the outline again,
161.568 x 210.060 um in place of run 08's 164.16 x 213.30 um, and the pins and outline given here are run 10's,
which every later run of both revisions keeps. Both revisions were signed off in run 29, ``tpr_wb`` with the
``[frozen]`` check of its ports, pins and outline against the base:

.. list-table::
   :header-rows: 1

   * - Run 29, sign-off
     - ``tpr``
     - ``tpr_wb``
   * - setup at SS
     - +15.6 ps
     - +4.6 ps
   * - hold at FF, functional and scan shift
     - +8.0 ps, +6.7 ps
     - +7.2 ps, +7.1 ps
   * - port registers about the mean arrival at SS, ``clk`` and ``axi_clk``
     - 40.1 ps, 4.1 ps
     - 42.6 ps, 56.7 ps
   * - clock slew at TT
     - 42.5 ps
     - 50.4 ps
   * - IR drop at SS, ``VDD`` and ``VSS``
     - 2.27%, 2.51%
     - 2.24%, 2.34%
   * - utilization (``check_cells``)
     - 51.2%
     - 58.3%

``tpr_wb`` sits above the 54% for which the outline was sized, which changes nothing at its boundary.

Placement
---------

The block is placed in R0 only. Its M7 tracks lie at x = 0.016 + 0.064 n um from its west edge, and the tracks
with n = 0, 3, 6 and so on (x = 0.016 + 0.192 k um) belong to the top. The top must place the block so that these
tracks fall on its own M7 tracks. In a block mirrored about the vertical axis the open tracks would lie at
x = 0.176 + 0.192 k um from the west edge, which breaks the rule that the top's tracks are counted from it.

Pins
----

Every signal pin lies on the die edge. The positions below are those of the run 10 database, and ``tpr_wb`` keeps
every pin in place.

.. list-table::
   :header-rows: 1
   :widths: 10 40 8 12 30

   * - Edge
     - Ports
     - Pins
     - Layer
     - Position (um)
   * - west
     - ``in_*``
     - 491
     - M4
     - y = 1.0 to 209.1
   * - east
     - ``cl_valid``, ``cl_data``, ``cl_credit``, ``cl_done_valid``, ``cl_done_cost``
     - 1,304
     - M4, M6
     - y = 0.5 to 209.6, cluster 0 in the northern eighth and cluster 7 in the southern eighth
   * - south
     - ``s_axil_*``
     - 113
     - M5
     - x = 27.1 to 57.3
   * - south
     - ``ord_*``
     - 67
     - M5
     - x = 57.6 to 75.3
   * - north
     - ``axi_phase``, ``clk``, ``rst_n``, ``scan_en``
     - 4
     - M5
     - x = 79.8 to 82.3, ``clk`` at 80.8
   * - north
     - ``scan_in``, ``scan_out``
     - 32
     - M5
     - x = 2.5 to 159.0
   * - top
     - ``VDD``, ``VSS``
     - 2
     - M9
     - straps over the whole block (see Power)

The chip must meet the port budgets below. Each is an external delay counted from the mean clock arrival at the
block's registers, with a minimum of zero. The block is timed with every input driven by ``BUFx2_ASAP7_75t_L``
and every output loaded with 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - ``in_*``
     - ``clk``
     - 470
     - 470 (``in_ready``)
   * - ``cl_*``
     - ``clk``
     - 590 (``cl_credit``, ``cl_done_*``)
     - 640
   * - ``ord_*``
     - ``clk``
     - 530 (``ord_ready``)
     - 530
   * - ``s_axil_*``
     - ``axi_clk``
     - 1,060
     - 1,060
   * - ``rst_n``, ``axi_phase``
     - ``clk``
     - 588
     -
   * - ``scan_*``
     - ``clk``
     - 470.4
     - 470.4
   * - every port in scan shift
     - ``scan_clk``
     - 4,000
     - 4,000

Clocks
------

``clk`` is the only clock pin, at 1.176 ns in operation and 10 ns in scan shift. The chip's AXI4-Lite clock is
``clk`` divided by two, and the block receives its phase rather than the clock. The chip must drive
``axi_phase`` high in exactly the ``clk`` cycles that begin on a rising edge of its AXI4-Lite clock, and keep
it toggling while either reset is held. The block registers the phase at its pin and makes its own ``axi_clk``
with a clock gate on ``clk``, aligned with the chip's AXI4-Lite clock. There is no second clock pin and no skew
to hold between clock pins.

The clock insertion delay from the ``clk`` pin to the block's registers, as the clock-tree arcs of the run 08
database's timing models give it without derates, is:

.. list-table::
   :header-rows: 1

   * - Corner
     - Shortest (ps)
     - Longest (ps)
   * - SS, 0.63 V, 100 C
     - 278
     - 461
   * - TT, 0.70 V, 25 C
     - 209
     - 338
   * - FF, 0.77 V, 0 C
     - 167
     - 270

Resets
------

Both resets are synchronous and active low. Either may be asserted alone, and the other domain keeps running.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Reset
     - While held
     - After release
   * - ``rst_n`` alone, first sampled low at ``clk`` edge n
     - ``in_ready`` is low after edge n, so no transfer is taken from edge n+1 until the release. The core
       is reset after edge n+2: ``cl_valid`` and ``ord_valid`` are low, traffic in flight (a transfer
       taken at edge n included) is lost, and credit returns and completions are ignored. AXI4-Lite reads and writes complete,
       configuration registers keep and accept values, and ``STATUS`` bit 0 is set.
     - First sampled high at edge m, ``in_ready`` is high after edge m+2, so a patch offered then is
       accepted at edge m+3. Every load is zero and every credit is 32.
   * - ``s_axil_aresetn`` alone, first sampled low at ``axi_clk`` edge a
     - The ready and valid outputs of every channel are low after edge a, and a pending write or read is
       dropped. The core keeps running with the configuration in force.
     - First sampled high at edge b, the ready outputs are high after edge b+1, so an address offered in the
       first ``axi_clk`` cycle after the release is accepted at edge b+2.
   * - both together
     - As for each alone, and the configuration registers take their reset values.
     -

``rst_n`` is the front-end reset. The chip must reset the eight geometry clusters and primitive reassembly in
the same cycle, because the block discards queued batches whose tokens may have left already. Because
configuration survives a reset of either domain alone, a cluster that software disabled on a harvested part
stays disabled. Software must write ``CLUSTER_ENABLE`` (and, in ``tpr_wb``, ``WEIGHT``) before traffic starts.

Test
----

The block has 16 scan chains from ``scan_in[15:0]`` to ``scan_out[15:0]``, shifted on ``clk`` at up to
100 MHz with ``scan_en`` high. Chains are built of SDFH flops, which have only an inverted output, so data
inverts through each flop of a chain. ``scan_en`` holds every clock gate open and must be low in operation.

Routing over the block
----------------------

The block routes signals on M1 to M7. M7 runs north-south, and every third M7 track counted from the block's
west edge (842 of its 2,525 tracks) is left free over the whole block for the chip's command and
geometry-broadcast routes. The block's own database carries a routing obstruction on each of those tracks, and
``check_m7_tracks`` found no shape of either revision on them in run 29. M8 and M9 carry the block's power
straps.

The abstract closes M1 to M6, M8 and M9 over the whole block. On M7 it closes the block's own tracks and leaves
each top track open over the block's full height, with the layer's spacing of 0.032 um clear on both sides of a
minimum-width wire, so the channel is 0.096 um wide. ``check_abstract`` holds the abstract to this on every
``make views``.

Power
-----

The power pins ``VDD`` and ``VSS`` are the block's M9 straps, which run north-south. Each 10.8 um pitch holds a
2.0 um strap of each rail, ``VDD`` centred at x = 6.16 um and ``VSS`` at x = 2.96 um, and three pairs of 0.48 um
straps, ``VSS`` at x = 8.46, 9.66 and 10.86 um and ``VDD`` at x = 9.06, 10.26 and 11.46 um, plus multiples of
the pitch. Every M9 strap is a pin, and the feed points lie on the centres of the 2.0 um straps. The
chip's bump array over the block is not fixed, so the block's static drop is computed with each rail fed at
twelve points on its own M9 straps, 54 um apart in both directions, and the ``VSS`` points about half a pitch
west of the ``VDD`` points:

.. list-table::
   :header-rows: 1

   * - Rail
     - x (um)
     - y (um)
   * - ``VDD``
     - 49.36, 103.36, 157.36
     - 27, 81, 135, 189
   * - ``VSS``
     - 24.56, 78.56, 132.56
     - 27, 81, 135, 189

The array is placed so that each rail has a column over the east band, where 16 of the 20 macros draw most
of the block's current. Up to run 08 the ``VDD`` columns stood at x = 6.36, 60.36 and 114.36 um, 30 um west of
the dispatch queues, and 65% of the worst ``VDD`` drop accrued on M8 between the last column and the queues.
On run 08's placement with the run 10 grid, the shifted array took the estimated worst drop from 4.46% to
3.26% on ``VDD`` and from 2.93% to 3.00% on ``VSS``. On run 10's placement the same estimate gives 2.74% and
2.63% with the run 10 grid, which the sign-off measured at 2.56% and 2.91%, and 2.48% and 2.45% once the narrow
M9 straps are added.

Points rather than whole straps are fed because feeding a strap along its length hides the strap's own drop.
Drops at successive levels add, and the block is the only level below the bumps, so the whole static drop
budget of 3% of 0.63 V (18.9 mV) per rail at SS is the block's own. Bumps that feed the straps less densely
than these points give a larger drop than the block's analysis.

The drop analysis adds the specification's power for each macro:

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Power each (mW)
     - Total (mW)
   * - ``fakeregfile_128x64``
     - 8
     - 1.5
     - 12.0
   * - ``fakeram_256x64``
     - 4
     - 2.0
     - 8.0
   * - ``fakeregfile_64x64``
     - 8
     - 1.2
     - 9.6

The sign-off tool adds these figures to the macros' Liberty power, whose placeholder clock-pin energy alone
gives each macro 2.4 to 4.7 mW, so its analysis is harsher than the specification. On run 10 it carried
137.65 mW in all and measured 2.56% on ``VDD`` and 2.91% on ``VSS``, within the budget; on run 15, with the
narrow M9 straps, it carried 139.83 mW and measured 2.26% and 2.72%. Run 08, on the first grid and feed
points, measured 9.8% and 11.9%.

Views
-----

``make views`` writes the hand-off views of the revision in ``BUILD`` (``build/tpr`` or ``build/tpr_wb``) to
its ``views`` folder, from the final database that ``flow/finish.tcl`` writes. ``make signoff`` makes them for
both revisions. No view is kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - File
     - Made by
     - Use
   * - ``tpr.gds``
     - ``flow/gds.py``, from the final DEF with the kit's cell layouts. The SRAM macros are empty cells,
       because the kit has no layout for them.
     - merge into the chip's GDS, with the chip's own SRAM layouts
   * - ``tpr.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, with M7 redrawn around the top's tracks
     - floorplan, placement and routing of the chip
   * - ``tpr_ss.lib``, ``tpr_tt.lib``, ``tpr_ff.lib``
     - ``write_timing_model`` in the functional mode, one corner to a session, with the derates added by
       ``flow/model_derates.py``
     - setup and maximum-delay timing of the chip at SS, TT and FF, with library ``tpr_<corner>`` or
       ``tpr_wb_<corner>`` and cell ``tpr``
   * - ``tpr_ss_early.lib``, ``tpr_tt_early.lib``, ``tpr_ff_early.lib``
     - the same session and script
     - hold timing of the chip at each corner, with library ``tpr_<corner>_early`` or ``tpr_wb_<corner>_early``
       and cell ``tpr``
   * - ``tpr.v``
     - ``write_verilog`` of the final database, fill cells left out
     - flat timing and gate-level simulation of the chip
   * - ``tpr_ss.spef``, ``tpr_tt.spef``, ``tpr_ff.spef``
     - ``extract_parasitics`` in the session of each corner
     - flat timing of the chip with ``tpr.v``
   * - ``tpr_func.sdc``, ``tpr_scan_shift.sdc``
     - copies of the block's constraints of each mode
     - the block's own budgets in flat timing

The models of each corner are written in a session that holds that corner alone, because with several corners
loaded the fast model took the slow corner's clock-to-output and hid hold at the top. The session reads a copy
of the functional constraints without ``set_driving_cell``, which ``write_timing_model`` would otherwise count
into every arc, and with the port budgets counted from the ``clk`` pin, as the arcs are.

The session times every port before it writes the model, on the same database, parasitics and constraints,
once with the functional mode's derates (5% on cells and wires, 10% on the SRAM macros) and once without, and
records each output's load from the constraints (5 fF). ``write_timing_model`` then writes the arcs without the
derates, one clock-to-output table per output edge, taken from the latest arrival and indexed by the load on
the model's pin. It adds the block's own wire on that port to the pin as capacitance, so the chip sees the
constraints' load plus that capacitance. The table lumps that wire at the driver and misses its resistance,
and in run 26 a port with 15.5 ps of wire between its output buffer and its pin (``in_ready``) came out
3.5 ps early at SS. Timed after ``write_timing_model`` instead of before it, the ports had read without their
loads. ``flow/model_derates.py`` raises each setup and hold constraint by the slack that the derates take
from its port and edge. It moves each clock-to-output table so that it gives the measured arrival without
derates at the constraints' load plus the pin capacitance, and then scales it by the ratio of the derated
arrival to that arrival, the latest arrival in the late model and the earliest in the early model. A table
is scaled rather than shifted for the derate because the derate also applies to the output driver's delay at
other loads. Away from the constraints' load the tables follow the output driver's own Liberty table. The two
models have the same pins and the same setup and hold arcs. The clock-tree arcs of ``clk`` are left as
written, without derates. The measurements are kept in ``build/<revision>/reports/tpr_model_<corner>.derates``.
No model covers scan shift, for which flat timing with ``tpr.v``, the SPEF and ``tpr_scan_shift.sdc`` serves.

The late model is for setup and maximum-delay analysis and the early model for hold. OpenSTA 3.1.0 and
OpenROAD read them as the maximum and minimum library of one corner. Because the models already carry the
block's derates, the cell ``tpr`` must be timed at a derate of 1.0, while the chip's own cells and wires keep
the chip's derates. Otherwise OpenSTA applies the chip's cell derate to the clock-to-output arcs a second time.
At SS, for example:

.. code-block:: tcl

   read_liberty -max tpr_ss.lib
   read_liberty -min tpr_ss_early.lib
   set_timing_derate -early -cell_delay 1.0 [get_lib_cells {tpr_ss/tpr tpr_ss_early/tpr}]
   set_timing_derate -late -cell_delay 1.0 [get_lib_cells {tpr_ss/tpr tpr_ss_early/tpr}]

A tool that takes a single library per corner times setup on the late model and hold on the early model in
two sessions.

``write_timing_model`` gives no arc to a port of a clock generated inside the block, so in the model session
the registers of ``axi_clk`` are timed on ``clk`` through their clock gate. The ``s_axil_*`` arcs are therefore
relative to ``clk``. Because the block samples and drives those ports only on the ``clk`` edges on which the
chip's AXI4-Lite clock rises, the chip times them as two-cycle paths for setup, with the hold check at the
launch edge.

The kit has a single set of extraction rules, so the three SPEF files come from the same rules and differ only in
their date line. On run 08 each holds 77,071 nets in 128 MB and equals the finishing session's extraction
line for line, apart from the date. The two SDC files source the sign-off tool's ``sdc.tcl`` to find the mean
clock arrival, so they read only where that file is installed. ``VDD`` and ``VSS`` appear in the timing models
as input pins with no capacitance and no arc.

The views of run 15's final database were built with ``make views``, and ``check_abstract`` read its LEF
back with all 2,013 pins, 842 top tracks open and 1,683 block tracks closed. The setup and hold constraints
include the block's clock insertion delay, which the chip's clock tree must allow for. On run 24's final
database of ``tpr`` the derates moved the arcs as follows, the clock-to-output figures at the constraints'
5 fF load:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup constraints (ps)
     - Hold constraints (ps)
     - Late clock-to-output (ps)
     - Early clock-to-output (ps)
   * - SS
     - +19.0 to +59.6
     - +22.6 to +35.4
     - +25.0 to +31.7
     - -51.6 to -39.9
   * - TT
     - +14.1 to +42.1
     - +16.7 to +25.6
     - +18.5 to +23.3
     - -37.3 to -28.8
   * - FF
     - +11.3 to +32.3
     - +12.0 to +20.1
     - +14.7 to +18.4
     - -29.5 to -22.4

``make views`` ends with ``check_abstract``, ``check_views`` and ``check_model``. ``check_views`` reads the
netlist, the abstract, the six timing models, the three SPEF files and the two SDC copies, and fails unless all
of the following hold:

- Every view has exactly the netlist's ports, with the same directions. The abstract also has ``VDD`` and
  ``VSS`` as supplies, and the models have them as pins without arcs.
- Each model holds the one cell ``tpr``, in the library named for its revision and corner.
- Every input has setup and hold arcs to ``clk`` and every output a clock-to-output arc from it. The only
  pins allowed to lack them are the scan enable, which the functional mode holds, inputs that the netlist
  does not read, and outputs that it drives from a tie cell.
- Every entry of every clock-to-output and clock-tree table is smaller at TT than at SS, and smaller at FF
  than at TT, in the late models and in the early ones. A fast model written with the slow corner loaded
  fails here.
- Each early model has the pins and arcs of the late model of its corner, the same setup, hold and
  clock-tree arcs, and no clock-to-output entry above the late one.
- Each SPEF names the design and its ports, describes only nets of the netlist, and has parasitics for every
  timed port.
- The SDC copies equal the block's constraints.

``make test_check_views`` gives the check ten copies of the views, each with one view broken (the slow
model under the fast model's name, a renamed library, a missing pin, a missing setup or clock-to-output arc,
an early clock-to-output table above the late one, an edited early hold arc, a pin of the wrong direction in
the abstract, a port missing from a SPEF and an edited SDC copy), and the check rejects each with its reason.
On the views of run 23, which had no early models, it passed for both revisions:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tpr``
     - ``tpr_wb``
   * - ports, unread inputs, outputs driven by a tie cell
     - 2,011, 24, 4
     - 2,011, 6, 3
   * - pins without arcs in each model
     - 29
     - 10
   * - tables compared, SS against TT and TT against FF
     - 2,564 each
     - 2,566 each
   * - largest clock-to-output at 92 fF, SS, TT, FF (ps)
     - 865.6, 608.6, 462.8
     - 908.0, 642.8, 493.8
   * - nets in each SPEF
     - 71,878
     - 89,138

It passed on run 24's views of ``tpr`` with the early models, whose largest late clock-to-output at 92 fF is
894.5 ps at SS, 639.5 ps at TT and 492.9 ps at FF.

``check_model`` times each corner's models in OpenSTA against flat timing of ``tpr.v`` with that corner's SPEF,
with the constraints of the model session on both sides. It compares the worst setup and hold slack of the
paths from each input and to each output, setup on the late model and hold on the early model, and fails where
the two differ by more than 5 ps (``MODEL_TOLERANCE``). ``make test_check_model`` gives it six broken copies
(a missing pin, a truncated model, the slow model under the fast model's name, a clock-to-output table moved
by 100 ps, a setup constraint moved by 100 ps, and the late model in place of the early one), and it rejects
each with its reason. On run 29's views it passed, and the models agree with flat timing to 0.0 ps at every
timed port at SS, TT and FF (1,981 ports of ``tpr`` and 2,000 of ``tpr_wb``). At the outputs that agreement follows from the tables
being set to the measured arrivals at the constraints' load. What the check then shows at the outputs is that
the chip's timer reads each table at that load plus the pin capacitance, as ``flow/model_derates.py``
assumes, and applies the derates as intended. It does not test the tables at other loads. The tables moved by
-15.0 to -9.7 ps at SS, -9.7 to -6.9 ps at TT and -6.8 to -5.2 ps at FF on ``tpr`` (-15.3 to -9.7 ps at SS
on ``tpr_wb``) in run 29, so ``write_timing_model`` alone gives clock-to-output arcs up to 15.3 ps late at the
constraints' load. ``make test_check_model`` was run on run 26's views of ``tpr`` only.

The models of run 24 and run 25 were written before this change. Their ports had been timed after
``write_timing_model``, without the outputs' loads, and the tables had not been moved. They agreed with flat
timing within 3.8 ps on ``tpr`` (run 24) and within 5 ps at every port of ``tpr_wb`` but ``in_ready``, which was
5.2 ps early at SS and 5.6 ps at FF (run 25), because the two errors mostly cancelled.

``check_gds`` reads the GDS in ``build/<revision>/views`` against the abstract beside it and fails unless all of
the following hold:

- The GDS is a byte copy of the final GDS, which sign-off reads, and has one top cell, ``tpr``.
- The outline box (235/0) equals the abstract's ``SIZE`` at its ``ORIGIN``, no shape reaches beyond it, and the
  abstract's ``FOREIGN`` is ``tpr 0 0``.
- Every layer that holds a shape is a layer of the kit. The flow's GDS writer once put the floorplan's
  placement blockages on 31/0, which the kit does not have.
- Every pin of the abstract, supplies included, has a pin shape of its own net that overlaps the abstract's
  rectangle and a label inside it, and no label names a pin that the abstract lacks.
- Eight ``fakeregfile_128x64``, four ``fakeram_256x64`` and eight ``fakeregfile_64x64`` are placed inside the
  outline, as empty cells for the memory compiler's layouts, and every other cell placed has shapes.

``make test_check_gds`` gives it thirteen broken copies of the GDS (a renamed top cell, a label removed, moved
out of its pin or naming no pin, a pin shape removed or given another net's name, a shape outside the outline,
an outline one unit short, a shape on 31/0, an emptied standard cell, a deleted macro, a truncated file and a
file written again with the same layout), and it rejects each with its reason. On run 26's views of ``tpr`` it
passed in 6 s (2,011 signal pins, 2 supplies, 2,013 labels, 20 macros and 174 cell types placed), and each
broken copy of that GDS was rejected. On run 29's views it passed for ``tpr`` in 8 s (the same pins, labels and
macros, 178 cell types) and for ``tpr_wb`` in 11 s (168 cell types). The netlist in the views folder is a byte copy of the one that
``check_scan_shift`` reads.

In run 15's view sessions, each SPEF read back leaves 754 drivers without parasitics, because they drive no wire:
666 are the clock tree's balancing loads (``clkload*``), whose outputs are unconnected by design, 16 are the
unread data outputs of the dispatch-queue macros, 24 are input ports that the base revision does not read
(``s_axil_wdata[31:16]``, ``s_axil_wstrb[3:2]``, ``s_axil_awprot`` and ``s_axil_arprot``), and 48 are
buffers on the clock tree (30 leaf buffers, 17 delay buffers and one repair buffer on a delay net) that were
left without sinks once the clock-tree stage moved their registers and macro clock pins to leaves of their
own. Those 48 buffers, and 54 in ``tpr_wb``, are in the views of release 1.0, where they load their parent
nets and serve no function. Since run 24 the clock-tree stage removes them, and run 24's ``tpr`` has none.

Revisions
---------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - ``tpr``
     - ``tpr_wb``
   * - outline, pins, cell name
     - 161.568 x 210.060 um, 2,013 pins, ``tpr``
     - the same
   * - ``WEIGHT`` (0x060)
     - reserved, reads zero, writes ignored
     - read-write, cluster ``k``'s 4-bit weight at bits ``4k+3:4k``, each resetting to 1. A weight of 0
       disables the cluster.
   * - write responses
     - always OKAY
     - SLVERR for a ``WEIGHT`` write that would make every weight zero, which keeps the old value
   * - ``WDATA[31:16]``, ``WSTRB[3:2]``
     - ignored
     - written to ``WEIGHT`` (clusters 4 to 7)
   * - pick
     - least ``load + cost``
     - least scaled load plus the batch cost times the weight, held for two cycles after a ``WEIGHT`` write
   * - latency and rate
     - 13 cycles to the last beat of lane 1, two patches a cycle
     - the same
   * - sign-off configuration, build folder
     - ``signoff/tpr.toml``, ``build/tpr``
     - ``signoff/tpr_wb.toml``, ``build/tpr_wb``

Every other register and every port behaves the same in both revisions.
