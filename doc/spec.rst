Fossa-TPR specification
=======================

Fossa-TPR is the tessellation patch redistributor of the GPU front end. It sits between hull-shader output and
the eight geometry clusters. It takes two patches a cycle, estimates the domain points of each, splits
patches above a programmable cost into UV sub-ranges, gives each batch to the least-loaded cluster that has
credit, and sends descriptors and patch constants to eight 144-bit cluster ports. An order table emits
API-order tokens to primitive reassembly. Configuration is over AXI4-Lite.

The block is one level, ``tpr``, implemented flat in ASAP7 at 850 MHz. Two revisions share one outline and
one set of pins: the base revision, and the weighted-balancing revision ``tpr_wb`` for harvested parts.

What is seen at the ports and registers is specified in the interface document. This document gives the
structure, the timing and the physical plan, and derives the main sizes and margins.

Pipeline
--------

A batch is what one pick gives to one cluster: up to two unsplit patches of one intake transfer, or up to
``SUB_LANES`` sub-patches of one split patch. There is one pick a cycle. Stages are elastic, and where a ready
signal would cross the die the stage ahead of it has a skid buffer.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Stage
     - Unit
     - Work
   * - C1
     - ``tpr_intake``
     - intake pin registers, slot allocation, constants sent toward the store
   * - C2
     - ``tpr_cost_lane`` x2
     - FP16 decode, cull test, limit and rounding by partitioning mode
   * - C3
     - ``tpr_cost_lane`` x2
     - factor product ``A * B + C`` in a radix-4 Booth multiplier with accumulate input
   * - C4
     - ``tpr_cost_lane`` x2
     - weight by shift-add constant multiplication, patch cost
   * - C5
     - ``tpr_splitter``
     - cost against the threshold, split level, batch formed
   * - C6
     - ``tpr_arbiter``
     - batch and completions registered next to the loop
   * - C7
     - ``tpr_arbiter``
     - least-loaded pick and update of load, credit, queue room and staging, one cycle
   * - C8
     - ``tpr_dispatch_queue`` x8
     - staging register loaded; first word written, or bypassed to the port when the queue is empty
   * - C9, C10
     - ``tpr_cluster_port`` x8
     - queue read, beat assembly, constants read
   * - C11
     - ``tpr_cluster_port`` x8
     - first beat registered at the port

Latency
~~~~~~~

A patch transferred at edge 0 is in the C1 registers after edge 0 and in the C5 batch register after edge 4.
The pick registers it after edge 6 and the staging register after edge 7. The constants read for the batch is
requested from the staging register, so the first beat is driven from edge 10. An unsplit batch of two
patches sends descriptor 0, descriptor 1, constants 0 and constants 1 on consecutive cycles, so the last beat
of lane 1 is driven from edge 13. Against the limit of 14 cycles this leaves one cycle. No stage can be added
without deriving the latency again. The first batch of a split patch has ``SUB_LANES + 1`` beats (three at
``SUB_LANES`` 2, ending at edge 12, and five at 4, ending at edge 14). Later batches of a split patch follow at one a pick and are not held to the limit.

The C7 loop
~~~~~~~~~~~

The pick and its load update form a one-cycle loop, because a pick that lags lets back-to-back batches pile
onto one cluster. Everything that decides whether a cluster can take a batch is state of the loop and is
charged by the pick in the same cycle as the load: the port credit in beats, the free words of its queue, and
a busy count for its staging register. Credit returns, words freed by queue reads and completion costs are
registered before they are added. The eligibility mask is formed from the loop state and the global terms
(enable, order-table room) ahead of the compare, off the adder path. The compare is over ``load[k] + cost``,
where the cost is the same for every cluster in the base revision.

Staging writes one word a cycle. A pick of a batch of ``w`` words at edge ``t`` sets the cluster's busy
count to ``w - 1``, which counts down once a cycle, so the cluster can be picked again at edge ``t + w``. The
pick-loop model shows that ``w - 1`` is the smallest count that never overruns staging. An unsplit batch of
two patches is four words, so at the sustained rate at most four clusters are busy and at least four remain
eligible.

The order table's room signal is registered and must allow for two picks: the one at the edge that
registers it and the one that reads it. With that margin a table behind a low ``ord_ready`` fills to
exactly 2,048 tokens. A margin of one overruns it.

Loop structure
~~~~~~~~~~~~~~

The loop keeps ``sum[k] = load[k] + cost`` as a register, where the cost is that of the batch that C6 will
hold in the next cycle, so the 28 comparisons of the eight-way pick start from registered inputs. The next
sum is the next load plus the next batch's cost. A pick and a completion in one cycle combine as
``load + cost - done``, saturating once at zero. The credit and free-word updates form both outcomes, picked
and not picked, before the winner selects one. In ``tpr_wb`` only the cost input of the sums changes.

Ports and constant store
~~~~~~~~~~~~~~~~~~~~~~~~

A cluster port takes every word of a started batch at one a cycle and starts a new batch only when every
constants read of the previous one has been granted. It releases a batch's constants reads only when every
descriptor is certain to be in the pin register before the first constants beat lands, which is at least
three edges after the release. The constant store arbitrates each pair's read port round robin among the
ports, on registered requests, with the grant in the same cycle. The bank reads at grant edge ``g``, the
bank's output register loads at ``g+1``, and the port's pin register at ``g+2``. A port waits at most seven
cycles for a grant. At the sustained workload no two reads meet.

Each dispatch queue keeps the sequence numbers of its unsent batches in a FIFO of 16 entries, which is
``INIT_CREDIT / 2``, because every batch holds at least two beats of credit until its last beat leaves.

Order table
~~~~~~~~~~~

Word ``w`` of the token FIFO lives in bank ``w mod 4`` at address ``w div 4``. A read has priority over a
write on one bank, and the write waits one cycle in the staging register. A four-entry head buffer feeds the
registered ``ord_`` pins, which drain one word (two tokens) a cycle. When no older word is in the table or
in flight and the head buffer has room, the pairing register and the incoming token go straight to the head
buffer, so a token picked at edge ``p`` into an empty table can be transferred at ``p+4``. The room signal is
registered high while the count is at most 2,046.

Slot ring
~~~~~~~~~

Each transferred patch takes the next of 512 constant slots. The front reports the oldest sequence number of
any patch in C1 to C5, and the back the oldest of any batch from C6 to its last beat, each computed from its
own registers and registered once, so both describe the same instant. The intake frees every slot older than
the older of the two. A slot is therefore reused only after every item that refers to it has left its port.
At two patches a cycle and about 14 cycles from intake to port, fewer than 40 slots are in use. A cluster
that withholds credit does not hold the ring, because the pick never gives it a batch without credit and
every picked beat leaves its port. The ring check is therefore a guard that does not bind in operation.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Use
   * - constant store
     - ``fakeregfile_128x64``, two-port, 8.36 x 33.6 um
     - 8
     - 512 slots of 128 bits
   * - order table
     - ``fakeram_256x64``, single-port, 16.72 x 42.0 um
     - 4
     - 2,048 tokens of 32 bits, two a word
   * - dispatch queues
     - ``fakeregfile_64x64``, two-port, 8.36 x 28.0 um
     - 8
     - one 64-word queue per cluster

Each macro stands behind a wrapper (``tpr_sram_2p_128x64``, ``tpr_sram_1p_256x64``, ``tpr_sram_2p_64x64``)
with a simulation model of its own, because the kit ships no correct model of these views. The views have
typical timing only, so their timing carries a 10% derate and every figure that rests on them is an estimate.

The constant store's eight banks form four pairs. Slot ``s`` lives in pair ``s mod 4`` at address
``s div 4``, one 64-bit half in each bank, so one read of a pair returns a whole slot. Slots are allocated in
ring order, so the two patches of one transfer land in different pairs. The four pair read ports are shared by
the eight cluster ports through a crossbar with arbitration.

The order table's macro has no write mask, so tokens are paired in a register before a word is written. That
pairing register is the tail of the FIFO. The read side takes a lone token from it when no older word
remains, and the occupancy count includes it. Words are interleaved over the four banks. A write that meets a
read on one bank waits in a one-word staging register. Tokens bypass the table only when the table, the
staging register and the pairing register are all empty, so a bypassed token is never ahead of an older one.
The table reports room to the pick, so a pick never makes a token that the table cannot hold.

Rates
~~~~~

.. list-table::
   :header-rows: 1

   * - Resource
     - Capacity a cycle
     - Demand at two unsplit patches a cycle
   * - picks
     - 1
     - 1 batch
   * - queue writes
     - 8 words, one a queue
     - 4 words, at most four queues busy
   * - port beats
     - 8
     - 4
   * - constant pair reads
     - 4
     - 2
   * - constant pair writes
     - 4
     - 2
   * - order-table word accesses
     - 4
     - 0.5 write and 0.5 read

A split patch with ``SUB_LANES`` sub-patches a batch needs one pick, three queue words,
``SUB_LANES + 1`` beats and one pair read a cycle, so it drains at
``SUB_LANES`` sub-patches a cycle while the queues have room.

Credit sizing
~~~~~~~~~~~~~

A cluster's credit must cover the round trip from the pick that reserves a beat to the return of that beat's
credit. The pick is at C7, the beat leaves the port at most 7 cycles later, the cluster returns the credit
after taking the beat, and the return is registered at the pin before the loop adds it. With the
cluster's own turnaround of 2 cycles the round trip is about 11 cycles. A cluster running at one beat a
cycle therefore needs 11 beats of credit. ``INIT_CREDIT`` is 32 beats, which also lets a cluster hold two
split batches of the largest size ahead of the one it is working on. The credit must be at least the beats
of the largest batch (``SUB_LANES + 1``), or that batch is never eligible and the intake stalls for good.

Credit returns when a beat is taken, not when its batch completes, so nothing in the block bounds a load.
A 22-bit load holds 427 batches of the largest cost (9,800) in both revisions. A cluster must therefore
return a completion for every batch it receives.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Source
     - Period
   * - ``clk``
     - ``func``
     - port ``clk``
     - 1.176 ns
   * - ``axi_clk``
     - ``func``
     - output of the clock gate ``u_axi_clock_gate``, generated from ``clk`` with edges 1, 2 and 5
     - 2.352 ns
   * - ``scan_clk``
     - ``scan_shift``
     - port ``clk``
     - 10 ns

The chip's AXI4-Lite clock is ``clk`` divided by two. The block receives its phase rather than the clock:
``axi_phase`` is high in the ``clk`` cycle that begins on a rising edge of the chip's AXI4-Lite clock. The
phase is registered at its pin, and the registered value enables the gate for the next rising edge of
``clk``, which is the next rising edge of the chip's AXI4-Lite clock. Both clocks share the root and trunk,
so common-path pessimism is removed on every path between them, every such path is timed as synchronous, and
no crossing needs a synchronizer. A path from ``clk`` to ``axi_clk`` is timed over one ``clk`` period, which
is the worst alignment.

The tree is built for ``clk`` with clock wire RC set to M5 and the SRAM clock pins taken off. Each SRAM clock
pin is then driven by a leaf buffer of its own, placed at the pin and fed from the free-register branch whose
driver is nearest, so the macro is clocked with its registers and never behind a clock gate. A register that
the tree builder leaves on a branch net gets a leaf buffer of its own.

Every clock gate that clocks a port register, the AXI4-Lite gate aside, is cloned before the tree into groups
of at most 12 registers, each clone placed amid its group, so that no buffer sits below it. Once the tree
stands, each clone moves to the ungated clock net within 40 um whose arrival puts its registers nearest the
mean arrival of all registers at SS. A tap that would take its net over the slew target is undone after its
driver reaches the strongest size. A leaf or delay buffer that the moves leave with nothing to drive is then
removed, and its parent too once that is emptied in turn (57 buffers in ``tpr`` and 60 in ``tpr_wb``, run 24).
The registers on port paths, scan chain ends included, are then balanced
as a group within 30 ps of the mean at SS by stronger gates and leaf buffers. Every clock net is held to
45 ps of slew at SS on placement parasitics, which leaves room for the routed wires against the 60 ps allowed
at TT. Without the clones, run 10's sign-off measured a port register 73.2 ps from the mean at SS, because a
gate with its own subtree sat at the end of the register tree.

Timing budget
~~~~~~~~~~~~~

At SS, 0.63 V, 100 C, with 5% OCV, a register-to-register path at 1,176 ps loses 35 ps to setup uncertainty
and about 5% of its own delay to the late derate, which leaves about 1,080 ps of clock-to-output, logic and
setup. Port budgets are external delays counted from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Inside the block
   * - ``in_*``
     - ``clk``
     - 470 ps
     - 470 ps (``in_ready``)
     - about 670 ps, registered at the pin
   * - ``cl_*``
     - ``clk``
     - 590 ps
     - 640 ps
     - about 550 and 500 ps, registered at the pin
   * - ``ord_*``
     - ``clk``
     - 530 ps
     - 530 ps
     - about 610 ps
   * - ``s_axil_*``
     - ``axi_clk``
     - 1,060 ps
     - 1,060 ps
     - about 1,250 ps
   * - ``rst_n``, ``axi_phase``
     - ``clk``
     - 50% of the period
     -
     - registered at the pin
   * - ``scan_*``, and every port in ``scan_shift``
     - ``clk`` or ``scan_clk``
     - 40% of the period
     - 40%
     -

Every port is driven by ``BUFx2_ASAP7_75t_L`` and loaded with 5 fF. The SRAM read, about 240 ps after the
derate, is registered next to each bank before the crossbar, and the pair buses then have one full cycle to
reach the port registers.

Repair margins
~~~~~~~~~~~~~~

The flow repairs timing on estimated parasitics, so each margin covers the change that run 08 measured from
its estimates to the extracted parasitics that sign-off reads. Hold is repaired with ``HOLD_MARGIN`` of
15 ps at every endpoint. At FF, 99% of the endpoints of each class lost less than 12 ps once extracted, and
the worst lost 22 ps. The constant-store write-data pins lost up to 35 ps, because their wires are long and
the macro views are typical only. In the fast-corner hold repair alone, the 50 ps hold checks of every SRAM
input are therefore derated by 1.5, which asks 40 ps of margin there.

.. list-table::
   :header-rows: 1

   * - Endpoints (run 08, FF)
     - 1% loss
     - Worst loss
     - Margin
   * - scan hops, functional data, ports
     - 12.0 ps
     - 22.0 ps
     - 15 ps
   * - SRAM address and control, queue and order-table data
     - 11.4 ps
     - 15.5 ps
     - 40 ps
   * - constant-store write data
     - 32.9 ps
     - 35.1 ps
     - 40 ps

Slew and capacitance are repaired to the Liberty limits (320 ps, and each output's own capacitance limit)
less 25% and 10%, at SS, TT and FF before the clock tree and after global routing. Run 08 repaired to the full limit at
two corners, and its long placement-buffer nets measured up to 384 ps at SS once extracted, 20% over.

After the first global route, and again after its repair, every clock net whose global route reaches more
than 10 um beyond its pins' box, or crosses more than twice that box in gcells, is routed again on the
finished congestion. Run 14's congestion iterations had taken ten clock nets up to 69 um off their way, and its
routed port registers lay 102.7 ps from the mean arrival at SS; with the reroute, run 15's lay 55.4 ps.

On the routed database the ECO repairs slew, capacitance, setup (10 ps margin) and hold (10 ps margin) on the
extracted wires. The slew repair buffers a net by its Steiner tree, so a net routed far longer than its tree
keeps its slew; every net with a load pin still over the limit less 5% on the extracted wires after it is given
one buffer at the centre of those pins. Run 17's ``tpr_wb`` had one such net, a repair buffer's net routed over
about 220 um for a pin box of 59 by 75 um, with five pins at up to 365.6 ps at SS; ``tpr`` had none. The 5%
covers the ECO route, which moved the slew of the pins whose nets it left alone by up to +2.8% in run 17. A
second pass, at FF alone, repairs hold together with hold on the generated clocks and the shift mode's port
budgets (every data port at 0 ps from the mean clock arrival), which no earlier session times. With SS loaded
beside FF, ``axi_clk`` took the slow latency up to its gate at FF, and the pass put four delay cells on a path
with 214 ps of hold to spare, which left setup 9.0 ps short once routed (run 24). The nets that the ECO
creates or changes are timed on their global routes, and its hold repair leaves 10 ps of setup. Both passes
read their timing again from the parasitics after the hold repair, because OpenROAD's timer can keep paths as
they were before the repair's undone edits (run 25 read hold met at FF where an endpoint was 14.7 ps short).
Each hold miss left then gets a delay cell at the endpoint's own pin, the smallest that mends it, unless the
endpoint has less than 150 ps of setup at SS, more than the slowest delay cell takes there. Each pass reads
the SPEF of a separate session that writes no database, because ``extract_parasitics`` rewrites every routed
wire, and the rewritten wires read back with shorts (run 27). The ECO route then routes the whole block again
from its guides. Routing only the ECO's nets failed four times (runs 10, 14, 26 and 27), the last with
``DRT-1231`` on a pin that the ECO had left alone. The finishing stage stops on any pin over its slew or
capacitance limit at SS, TT or FF on the extracted wires.

Resets and test
---------------

Resets are synchronous, because the kit has no scan flop with an asynchronous reset. ``rst_n`` is registered
at its pin and distributed through a second register, so a reset takes effect two cycles after it is sampled.
``in_ready`` alone is cleared from the first edge that samples the reset, by the pin value and the pin register
as well as the core reset, so that no transfer is taken while the reset is on its way to the core.
``rst_n`` is the front-end reset, and clusters and reassembly are reset in the same cycle. As a guard, a load
saturates at zero and a credit count at its initial value, and either event sets a sticky bit in ``ERROR``.

Configuration registers are kept through a reset of either domain alone and take their reset values only when
both resets are in effect together. An AXI4-Lite reset alone therefore cannot re-enable a cluster that
software disabled on a harvested part.

Full scan uses SDFH flops swapped in by the flow, in 16 chains balanced within 5% and stitched by location.
SDFH has only QN, so chains invert. The chains are stitched once after placement and again after the clock
tree, when the flops of each leaf clock net are made consecutive and each chain starts and ends on a flop
within 20 ps of the mean clock arrival at SS. A hop between two leaves needs a hold buffer far more often
than a hop within one (run 10's tree: 0.05 buffers a hop within a leaf, 0.93 between gates). Clock gates (``tpr_clock_gate``, an ICG cell with its test enable on
``scan_en``) gate the register groups that hold data only while valid: intake skids, pipeline stages, queue
staging and port output registers. Every clock gate, the AXI4-Lite one included, is held open by ``scan_en``.

Floorplan
---------

The die is a rectangle 1.3 times taller than wide. Its area is fixed at RTL freeze so that the
weighted-balancing revision, with its estimated 8% more logic, sits at 54% utilization, which puts the base
near 50%. The macros take 6,929 um2 (8 x 280.9, 4 x 702.2 and 8 x 234.1 um2). The plan's 7,500 um2 of cells
gave a core of about 146 x 190 um. The outline is sized from the base's measured cell area after the clock
tree and hold repair, taps included. With ``SUB_LANES`` at 2 and the hold margins derived under Repair
margins, that area is 9,792 um2 (run 10's trial placement, 10,333 scan flops and about 6,700 hold buffers):

.. code-block:: text

   core area = (9,792 x 1.08 + 6,929) / 0.54 = 32,415 um2
   core      = 157.248 x 205.740 um = 32,352 um2 on the row and site grid
   die       = 161.568 x 210.060 um = 33,939 um2, 1.30 times taller than wide

The outline before this one was sized from 10,300 um2, measured in run 03 with four sub-patch lanes and a
hold margin of 25 ps, and gave a die of 164.16 x 213.30 um. The measured area fell by 4.9%, more than the 2%
that the outline rule allows, so the outline was derived once more before the pins were fixed for both
revisions. The base then sits at 50% after hold repair.

The plan estimated about 48,000 instances. The flow's synthesis of this revision (``make synth``, ``SUB_LANES``
2) gives 56,146 standard cells of 7,138 um2 besides the 20 macros, and 10,333 of those cells are flops. The
split by unit below comes from a synthesis of the same RTL with the same libraries and options that keeps the
hierarchy (``read_slang --keep-hierarchy``, ``synth`` without ``-flatten``, ``stat`` per module). Because no
optimization crosses a module boundary there, it totals 63,411 cells and 8,042 um2, so its rows give shares of
the flat netlist rather than its counts. The logic rows exclude flops.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Area (um2)
   * - flops of every unit
     - 10,981
     - 3,202
   * - cost lanes
     - 5,196
     - 497
   * - cluster ports: constant crossbar and beat assembly
     - 13,784
     - 1,286
   * - dispatch queues
     - 10,880
     - 979
   * - arbiter
     - 12,044
     - 1,149
   * - rest: intake, splitter, constant store and order-table logic, AXI4-Lite, status
     - 10,526
     - 928
   * - total, hierarchical
     - 63,411
     - 8,042

The data flows west to east.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - west band
     - intake registers and both cost lanes, lane 0 in the north half and lane 1 in the south half, beside
       their pins
   * - centre
     - splitter and batch formation, then the arbiter toward the east so that completion returns have a
       short path
   * - south centre
     - order table macros in two facing pairs with their logic between, above the ``ord_`` and ``s_axil_``
       pins; AXI4-Lite logic beside them
   * - east centre
     - constant store banks in two columns of four, the columns apart with a placeable channel between them
   * - east band
     - crossbar and beat assembly, the dispatch queues in two staggered columns of four, then the port
       registers at the pins, each cluster in its own eighth of the edge

Macros keep R0 or MY only and lie on the manufacturing grid. Every macro has all its pins on one edge, and
that edge faces a placeable channel at least 10 um wide, which holds the macro's read and write registers and
its hold buffers (the views need about 50 ps of hold on every input). Only channels that no pins face get
placement blockages.

Pins are placed by interface: intake on the west edge, cluster ports and returns on the east edge with each
cluster in its own eighth, order tokens and AXI4-Lite on the south edge, and clock, phase, reset and scan on
the north edge with ``clk`` at its middle.

Power and routing
-----------------

Signals use M1 to M7. M7 runs north-south, and every third M7 track counted from the die's west edge belongs
to the top, which routes the chip's command and geometry-broadcast wires over the block. Those tracks carry a
routing obstruction over the whole block, and the abstract leaves them free. The crossbar's spread down the
tall east edge therefore loses a third of its best vertical layer, and that is where congestion and setup
meet.

The grid is M1 and M2 rails, M5 and M6 straps, M7 straps only on block-owned tracks, and M8 and M9 straps.
The power pins are on M9. M5 and M6 pairs stand every 5.4 um. Every macro has its own grid of M5 straps at
2.304 um across its M4 supply pins and M6 straps at 2.7 um above them, reached by the core's M7. Single-track
M7 pairs stand in every eighth gap between the top's tracks (1.536 um). M8 is 0.48 um straps at a 1.04 um
pitch, the densest cover that the narrow-strap spacing allows, because M8 carries the current from the feed
columns across the east band. M9 has a 2.0 um strap of each rail every 10.8 um on the feed points' columns
and three pairs of 0.48 um straps between them, which take no signal track. Denser M5 over the core (2.7 um)
and the macros (1.152 um) lowered the estimated drop further, but the macros' straps took the M5 and M6
tracks that the cluster ports' wires need over the east band, and global routing overflowed (run 12).

Run 10's grid, without the narrow M9 straps, measured 2.56% on ``VDD`` and 2.91% on ``VSS`` in the sign-off,
and the committed grid with them 2.26% and 2.72% (run 15's sign-off).
An own static analysis on run 10's placement, with run 08's instance powers, the sign-off's layer resistances
and only the feed points as sources, gives 2.74% and 2.63% for that grid and 2.48% and 2.45% with the narrow
M9 straps. These figures rest on the typical-only SRAM views and are estimates. Static drop is held within
3% of 0.63 V per rail at SS, with 1.5 mW per 128x64, 2 mW per 256x64 and 1.2 mW per 64x64 macro added. The
block is the only level, so the whole 3% is its own.

Weighted balancing
------------------

The weighted-balancing revision ``tpr_wb`` gives each cluster a 4-bit weight in ``WEIGHT`` (offset 0x060,
cluster ``k`` at bits ``4k+3:4k``), each resetting to 1. A weight of zero disables the cluster: it is
masked out of eligibility, and its outstanding work still completes and leaves its load. A write that would
make every weight zero is refused with SLVERR and the old value is kept. Like the other configuration
registers, the weights are kept through a reset of either domain alone.

In C6 the batch cost is multiplied by each cluster's weight in eight radix-4 Booth multipliers. The loop keeps
each cluster's unscaled load, which completions decrement exactly, beside a scaled load for the pick. The
scaled load gains the scaled batch cost at a pick and loses the completion cost scaled by the weight in
force. A weight write holds the pick for two cycles while every scaled load is reloaded as weight times
unscaled load. During that hold the batch waiting at the pick and every completion in flight are scaled again
from their unscaled costs with the new weights, and completions that arrive during the reload are applied to
both loads before the pick resumes, so no change of weight leaves a scaled load that does not return to zero.
The drop changes only what C6 feeds the loop, so its latency is that of the base. Loads are 22 bits in both
revisions. The scaled load is 26 bits, which holds the largest weight times any unscaled load.

The revision is rebuilt from its own RTL in the base outline with every pin in place. Macros may move.

Register
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 12 8 14 56

   * - Offset
     - Register
     - Access
     - Reset
     - Bits
   * - 0x060
     - ``WEIGHT``
     - RW
     - 0x11111111
     - ``4k+3:4k``: weight of cluster ``k``, 0 to 15; 0 disables the cluster

``WSTRB`` selects the bytes written, and the refusal is decided on the merged value. A write whose merged
value is zero gets SLVERR on ``BRESP`` and changes neither the weights nor the pick. Every other write and
every read gets OKAY. ``LOAD[k]`` reads the unscaled load, and the load-underflow bits of ``ERROR`` come from
the unscaled load. In the base revision ``WEIGHT`` reads zero and ignores writes, and every response is
OKAY.

Reload
~~~~~~

A weight write that commits at ``axi_clk`` edge ``e`` is in force from the next ``clk`` cycle, like any
configuration write. No pick is made at ``clk`` edges ``e+1`` and ``e+2``, and the pick resumes at ``e+3``
with the new weights. Every accepted write holds the pick, whether or not it changes a weight. A refused write
does not.

In the first cycle of the hold each cluster's multiplier takes the unscaled load as it leaves that cycle,
with that cycle's completion already subtracted, and the product with the new weight replaces the scaled
load. In the second cycle the multipliers form the sums again from the unscaled cost of the batch that C6
will hold and the new weights. The multipliers scale that unscaled cost again in every cycle, so the batch
waiting at the pick, and any batch in the skid buffer, are charged at the weight in force when they are
picked. Completions are scaled on their way from the pin register into C6 by the weight then in force, so
every completion applied after the reload carries the new weight. C6 keeps accepting batches during the
hold.

A reset that restores the weights acts only while the core is in reset as well, which clears every load, so
it needs no reload.

The scaled load (26 bits), the reload product and the sums (27 bits) hold 15 times any 22-bit unscaled
load, so the scaled load cannot wrap while the unscaled load holds the cluster's uncompleted cost. Its bound
is therefore the unscaled load's at every weight, 427 batches of the largest cost. An assertion in the
arbiter checks that the weight times the unscaled load fits the scaled load.

Structure
~~~~~~~~~

The revision is selected by the define ``TPR_WB``, which design_wb.json sets for the RTL and the testbench.
The package turns it into the constant ``WEIGHTED``, and every difference in logic stands in a generate block
on that constant, in ``tpr_arbiter`` and ``tpr_axil_regs``. Only the ports that carry the weights and the
reload request between those two units stand under the define itself, with the assignments in each unit that
connect them. A port added to the base revision's units reorders its synthesized netlist, while a generate
block that is not built leaves it unchanged. No unit is duplicated. The base revision's netlist from
``make synth`` is byte-identical to that of the RTL before the revision was added.

Each cluster adds, in C6 and the loop:

* a Booth multiplier (``tpr_booth_multiplier``, 22 x 4 with a 26-bit accumulate input) that forms the next
  sum, the weight times the cost of the batch that C6 will hold plus the next scaled load, in one adder;
* a Booth multiplier (16 x 4) on the completion cost between the pin register and C6;
* registers for the scaled load (26 bits) and the scaled completion (20 bits);
* both outcomes of the pick for the scaled load, and the unscaled outcome ``load + cost - done``, which the
  base takes from its sum.

The scaled load enters the multiplier's carry-save tree at its last row, so the pick loop gains one full-adder
level over the base and keeps its one adder. The multiplicand is 22 bits wide, not 16, because the same
multiplier forms the reload product. The sum register (27 bits, against 23 in the base) holds the scaled
load plus the scaled cost, so the compare and tie rule of the base are unchanged. The control adds the two-cycle hold sequence, and in
AXI4-Lite the 32-bit write path, the register, the refusal and a registered ``BRESP``.

Added logic
~~~~~~~~~~~

The figures come from the flow's synthesis script (``flow/synth.tcl``, ``SUB_LANES`` 2) on each revision,
with ``TPR_WB`` defined for ``tpr_wb``, and from OpenSTA on the unplaced netlists with the functional
constraints at SS and no wire delay. The timing figures are estimates, and no placement of ``tpr_wb`` has been
run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ``tpr_wb``
     - Difference
   * - standard cells
     - 56,146
     - 72,033
     - +15,887 (+28.3%)
   * - standard-cell area (um2)
     - 7,137.8
     - 8,842.8
     - +1,705.0 (+23.9%)
   * - flops
     - 10,333
     - 10,723
     - +390
   * - arbiter alone, same script (um2)
     - 1,595.6
     - 3,331.6
     - +1,736.0
   * - worst setup slack on ``clk`` (ps)
     - +330.9
     - +344.1
     - +13.2
   * - pick loop, ``sum_q`` to ``sum_q`` (ps)
     - 667.4
     - 746.8
     - +79.4
   * - batch from the splitter to ``sum_q`` (ps)
     - 421.6
     - 580.7
     - +159.1

The worst path of both revisions is in the intake, and the arbiter's worst in ``tpr_wb`` is 763 ps. Synthesis
of the arbiter alone with parts replaced puts about 870 um2 in the sum multipliers (against a plain adder for
the sum), about 490 in the completion multipliers, and about 860 in the scaled loads, their registers, the
unscaled pick adder and the reload selection. These shares move by some tens of um2 between such runs,
because the mapping sizes every path against the longest one.

The added logic is 23.9% of the base's, against the 8% on which the outline was sized. The flow maps for the
shortest delay, which sizes the multipliers on the C6 paths well above their size alone (a 16 x 4 multiplier
synthesized alone is 299 cells, 25.6 um2). With the base's 9,792 um2 after clock tree and hold repair and
the added 1,705 um2, ``tpr_wb`` would sit near 57% of the 32,352 um2 core rather than 54%. That estimate
leaves out any growth in hold buffers and scan cells.
