Design review
=============

The plan was reviewed before design work against the requirements, by working concrete cases through it. A
second reading of the plan later gave five more cases (SR-1 to SR-5). Every case below held for the plan as
it then stood, and the specification was changed for each. Working the weighted-balancing revision's cases
through the specification and its reload model gave WB-1 to WB-5. The first three hold for the specification
as written and are settled by its rules, made precise here. WB-4 is open, and the fix column gives what the
testbench assumes meanwhile. WB-5 held for the specification's load bound and is fixed in the RTL. The last column names the test or run that covers each case. Test names are
runs of the top-level testbench (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - Eligibility registered in C6, outside the loop, lets a cluster far below the rest be picked twice in
       a row against staging and queue room that predate the first pick, so staging is overwritten or a
       queue with 4 free words takes two 4-word batches.
     - Credit, free queue words and a staging busy count are loop state, charged by the pick in the same
       cycle as the load. The eligibility mask is formed from that state.
     - ``credit`` (one cluster far below the rest with back-to-back batches, one cluster enabled, a cluster one
       batch short of credit); arbiter and queue assertions; the pick-loop model. A queue one batch from
       full cannot arise at the ports, because a queue never holds more words than the 32 beats of credit
   * - DR-2
     - serious
     - In the weighted revision, completions scaled by the weight in force at their return leave an idle
       cluster with load for good after a weight change, and a zero weight made a cluster the cheapest.
     - Unscaled load kept beside the scaled one, reload on a weight write, zero weight masks eligibility,
       an all-zero write gets SLVERR, 22-bit loads and 26-bit scaled loads.
     - ``credit`` on ``tpr_wb`` (15 to 1 and 1 to 15 with work outstanding, zero weight), ``axi`` (SLVERR);
       the reload model
   * - DR-3
     - serious
     - The pick ignored credit, so a cluster with no credit and a low load kept receiving cheap batches.
     - Eligibility requires credit for the batch's beats, reserved at the pick and returned by ``cl_credit``.
     - ``credit`` (cluster withholding credit with the lowest load), ``workload`` (credit at the minimum
       round trip)
   * - DR-4
     - moderate
     - With beats in lane order, lane 1's last beat reached the port at cycle 14, leaving no margin.
     - Beats leave as descriptor 0, descriptor 1, constants 0, constants 1, with the staging bypass; latency
       counted to the last beat of each patch.
     - ``latency``, figure ``intake_to_port_cycles``
   * - DR-5
     - moderate
     - Both constant-store columns faced east, so the west column's pins faced the back of the other column
       with no room for its read registers and hold buffers.
     - Every macro's pin edge faces a placeable channel at least 10 um wide; only channels that no pins face
       are blocked.
     - floorplan check in CI; hold buffers and density near the store in the placement run record
   * - DR-6
     - moderate
     - A separate AXI4-Lite clock pin shared no path with ``clk``, so every crossing paid OCV on both trees.
     - ``axi_clk`` is made by a clock gate on ``clk`` from the ``axi_phase`` input.
     - sign-off timing in ``func`` at both corners; ``axi`` (outputs change only on the chip's AXI4-Lite
       edges)
   * - DR-7
     - serious
     - A core reset alone cleared queues whose tokens had left, and late credits and completions inflated
       credit and wrapped loads.
     - ``rst_n`` is the front-end reset for clusters and reassembly too; loads saturate at zero, credit at its
       initial value, each with a sticky error bit.
     - ``core_reset`` (mid-traffic, models reset together, transfer in the first cycle after), ``guard``
       (stray credit and completion set the error bits)
   * - DR-8
     - serious
     - An outer factor of zero, negative or NaN was clamped and drawn, and NaN became the costliest patch.
     - Used outer factors are tested for zero, negative and NaN before clamping; infinity clamps to 64.
     - ``cull`` (each domain with zero, negative, NaN, infinite and unused NaN factors, against the reference
       vectors)
   * - DR-9
     - moderate
     - A lone third token waited for a partner for ever, and a bypassed token could overtake it.
     - The pairing register is the FIFO's tail and is read when no older word remains; bypass only when
       table, staging and pairing are empty.
     - ``order`` (odd counts with ``ord_ready`` low then high, one token pending at the end of a draw)
   * - SR-1
     - serious
     - ``axi_phase`` defined as high in the cycle that ends on an AXI4-Lite edge makes the registered enable
       pass the following ``clk`` edge, so the block's ``axi_clk`` ran one ``clk`` cycle after the chip's and
       a 1,060 ps input budget left 116 ps, unseen by timing.
     - ``axi_phase`` is high in the cycle that begins on an AXI4-Lite rising edge.
     - ``axi`` (outputs change only on the chip's AXI4-Lite edges)
   * - SR-2
     - serious
     - Constants reuse across batches sent fewer beats than the pick charged, so each such batch lost a
       credit until the cluster stopped taking work.
     - Reuse only within a batch; a split batch always sends one constants beat.
     - ``reuse`` (long split streams, every credit back at 32 when idle)
   * - SR-3
     - serious
     - An AXI4-Lite reset alone restored a disabled cluster on a harvested part, which then received batches
       it could never complete.
     - Configuration is kept through a reset of either domain alone and reset only by both together.
     - ``axi_reset`` (a disabled cluster stays unpicked across an AXI4-Lite reset)
   * - SR-4
     - serious
     - The pick did not check for room in the order table, so with ``ord_ready`` low for over 2,048 batches a
       token was lost.
     - The order table reports room to the pick, with a margin for tokens in flight.
     - ``order`` (``ord_ready`` low for more than 2,048 batches)
   * - SR-5
     - serious
     - In the weighted revision, a batch scaled before a weight change was charged at the old weight, leaving
       a scaled load that never returns to zero.
     - During the reload hold, the waiting batch and completions in flight are scaled again with the new
       weights.
     - ``credit`` on ``tpr_wb`` (a batch waiting at the pick through the write); the reload model
   * - WB-1
     - serious
     - A completion returned at the commit edge of a ``WEIGHT`` write leaves the unscaled load at the second
       held edge. A reload that loads the scaled load with the product of the first held edge leaves that
       completion's cost times the new weight on the scaled load for good.
     - The second held edge loads the product less that edge's completion at the new weight, so completions
       during the reload reach both loads.
     - ``credit`` (completions from 3 edges before the commit to 2 after); reload model (``RELOAD_AFTER_DONE``)
   * - WB-2
     - serious
     - A batch loaded into C6 at the commit edge is scaled with the old weights. From weight 1 to 2 its
       cluster's scaled load falls below zero when the batch completes.
     - The batch at the pick is scaled again at both held edges, whenever it arrived.
     - ``credit`` (intake at every edge from 9 before the commit to 1 after); reload model
       (``RESCALE_WAITING``)
   * - WB-3
     - moderate
     - A write that clears the last nonzero weight through its byte strobes (weights 0x1100, 0x00 written to
       byte 1) passes a check made on ``WDATA`` alone, and every cluster becomes ineligible, so the intake stalls
       until software writes the weights again.
     - The refusal is judged on the value after ``WSTRB`` is applied.
     - ``axi`` (two writes refused through their strobes)
   * - WB-4
     - moderate
     - The interface document gives ``WEIGHT`` only as the base revision's reserved register. For ``tpr_wb`` it
       does not state the register's 32 bits (the base rule ignores bits 31:16 of ``WDATA``), its SLVERR
       response, that ``LOAD[k]`` reads the unscaled load, or which edges the reload holds.
     - Open. The testbench takes the specification's Weighted balancing section: 32 bits, SLVERR, unscaled
       ``LOAD``, and a write in force from edge ``w + 1`` holding the picks at ``w + 1`` and ``w + 2``.
     - ``axi``, ``credit``; hold placement checked only to within 8 edges
   * - WB-5
     - moderate
     - At weight 15 the 22-bit scaled load holds 28 batches of the largest cost (9,800 x 15), where the
       interface states 427 for a cluster that lags its completions. A cluster 29 such batches behind wraps its
       scaled load and is then picked as the least loaded.
     - The scaled load is 26 bits and the sums 27, which hold 15 times any 22-bit load, so the bound is the
       unscaled load's at every weight. The interface gives it for both revisions.
     - ``credit`` on ``tpr_wb`` (29 such batches on a cluster then set to weight 15, against 11 on another at
       weight 1); ``a_scaled_range``
