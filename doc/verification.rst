Verification
============

The block is verified by a self-checking top-level testbench written from the interface specification, by a
reference model in Python that gives the cost vectors an independent second implementation, and by Murphi
models of the credit and order protocol, of the pick loop (see the models document) and of the weighted pick's
reload. The sign-off command runs the testbench on the RTL and on the netlists, measures coverage and draws
mutants. Both revisions are verified by the same testbench, and the weighted-balancing revision ``tpr_wb`` is
built with the define ``TPR_WB``.

Testbench
---------

``tb/tpr_tb.sv`` instantiates ``tpr`` with its default ``SUB_LANES`` and drives every input at the falling edge
of ``clk``. It contains eight cluster models, a primitive-reassembly model, an AXI4-Lite master on the chip's
divided clock and a scoreboard built on the reference functions in ``tb/tpr_tb_pkg.sv``. Every beat is compared
bit for bit with the expected beat of its cluster in pick order. Every token is checked in API order against the
expected batch and against the cluster that received its beats. Every pick is checked against the pick rule,
exactly where the bench knows every load and by bounds elsewhere. The bench bounds each pick's edge from the
latency in the specification (no earlier than 6 edges after intake or 1 after the previous pick, and at least 4
edges before the batch's first beat), fails when those bounds cross, and from them judges which staging registers
are certainly busy or free. The AXI4-Lite outputs are checked in every cycle, and none may change at a ``clk``
edge at which the chip's AXI4-Lite clock does not rise. No output may change between clock edges. STATUS, the
counters, every LOAD and every CREDIT register are compared at each quiet point. Nothing is judged before the
reset has acted, so the same runs serve the gate-level simulations from random starts.

Because the bench overrides no parameter and reads nothing inside the block, it reads ``SUB_LANES`` at the ports
after power-up. It sends one patch that splits eight ways, takes ``SUB_LANES`` from the item count in the token
of its first batch, fails when that count is outside 2 to 4, and then resets the core. Batch formation, beats,
queue words and credit are derived from that value by the reference functions, and no case is written for one
value.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What it checks
   * - ``workload``
     - two unsplit patches a cycle with credit at the minimum round trip and completions at full rate;
       prints ``unsplit_patches_per_kcycle`` over a window of 4,000 cycles and gives the activity for power
   * - ``latency``
     - uncontended patches in both lanes to their last beat, with an exact reference pick; prints
       ``intake_to_port_cycles``, the largest over unsplit patches
   * - ``split``
     - costs at and around the threshold, thresholds 0 and 0xFFFF, a threshold change during a split, and
       unsplit pairs of the costliest patches (9,800 a batch) held on the loads
   * - ``cull``
     - the hand-written factor table and the 658 generated cost vectors: zero, negative, NaN, infinite and
       unused factors in every domain, rounding in every mode (DR-8)
   * - ``credit``
     - a cluster withholding credit with the lowest load (DR-3), one cluster far below the rest with
       back-to-back batches, one cluster enabled, a cluster one batch short of credit (DR-1), disabled
       clusters
   * - ``order``
     - odd token counts with ``ord_ready`` low then high, one token pending at the end of a draw (DR-9),
       ``ord_ready`` low for more than 2,048 batches (SR-4)
   * - ``core_reset``
     - ``rst_n`` alone in mid-traffic with the cluster and reassembly models reset together, then every LOAD
       at 0 and CREDIT at 32, and a transfer in the first cycle after the reset (DR-7). Then resets of 1, 2,
       3, 4, 6 and 10 cycles with two unsplit patches offered in every cycle: ``in_ready`` must be low from
       the first edge that samples ``rst_n`` low, no transfer may be taken from the next edge through edge
       ``m+2``, and the first is at edge ``m+3``
   * - ``axi_reset``
     - ``s_axil_aresetn`` alone in mid-traffic with a disabled cluster that stays unpicked (SR-3), and an
       address in the first cycle after the reset. Then, from a power-up of its own, a reset of four
       ``axi_clk`` cycles with a write response waiting on ``BREADY`` low and another with a read response
       waiting on ``RREADY`` low. Every valid and ready output must be low from the first edge that samples
       the reset, and a write and a read offered in the first cycle after the release must complete
   * - ``axi``
     - AW before W, W before AW and both together, a read and a write of one register at one edge, WSTRB,
       unmapped addresses, reset values, outputs only on the chip's AXI4-Lite edges (DR-6, SR-1)
   * - ``guard``
     - a stray credit and a stray completion set the ERROR bits, and a write of 1 clears them (DR-7); a stray
       completion larger than any load subtracted one edge before, at and after a pick to its cluster
   * - ``random``
     - mixed traffic with random credit, completion and ``ord_ready`` stalls
   * - ``reuse``
     - long runs of split patches, every constants beat sent once a batch and every CREDIT back at 32 (SR-2)

Test inputs written for the bench are in ``tests/cases/``: ``factor_cases.hex`` is typed in from the
specification, and ``cost_vectors.hex`` is generated by ``model/gen_vectors.py``.

Weighted-balancing revision
---------------------------

``tb/tpr_tb_weight.svh`` holds the bench's part for ``tpr_wb`` and is included in the testbench. The
``WEIGHT`` model keeps the register as written through the byte strobes, expects SLVERR and the old value for a
write whose result would be zero, restores 0x11111111 only when both resets are in effect, and records the
weights in force from each commit. The base revision reads ``WEIGHT`` as zero and ignores writes to it. The pick
checker compares ``weight[k] * (load[k] + cost)`` over the eligible clusters, and a cluster at weight 0 is not
eligible. A write in force from edge ``w + 1`` holds the picks at ``w + 1`` and ``w + 2``, so a pick at edge
``p`` sees the weights committed up to ``p - 1``, and a pick whose bounds take in a weight change is checked for
eligibility only.

The scaled loads cannot be read, so they are checked through the picks. After each case, once the block is idle,
a probe sends 24 single-patch batches with completions held (8 of cost 9 and 16 of mixed cost). Every pick
must be exactly where the weighted rule puts it from zero loads, so a scaled load left on any cluster moves a
pick. Every LOAD register and ``ERROR`` must read zero before and after the probe.

.. list-table:: Runs of ``tpr_wb``
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What it adds to the base run
   * - ``workload``
     - the base window at reset weights, then 4,000 cycles at weights 2, 3, 4, 6, 2, 3, 4, 6 with ``in_ready``
       held high; prints ``weighted_unsplit_patches_per_kcycle``. Each cluster's share of the cost picked must
       lie within 0.6 to 1.5 times its share by 1/weight and follow the order of the weights
   * - ``latency``
     - weights 3, 4, 1, 2, 4, 1, 2, 3, so every exact pick is checked under the weighted rule
   * - ``credit``
     - then the weight-change cases of the test plan below, from a power-up of their own, with 24 pairs of
       the costliest patches at weight 15 held on one cluster (a scaled load of 3,528,000), and the scaled
       load above 22 bits
   * - ``split``, ``cull``, ``order``, ``guard``, ``reuse``
     - as in the base revision, at reset weights
   * - ``core_reset``
     - then weights with cluster 3 at 0 through a core reset alone in mid-traffic. ``WEIGHT`` is read and
       written while the core is held, a transfer is taken at edge ``m+3`` and a ``WEIGHT`` write commits at
       ``m+4`` or ``m+5``. Cluster 3 takes no batch, and the probe follows
   * - ``axi_reset``
     - then weights through an AXI4-Lite reset alone in mid-traffic. The first address after it reads
       ``WEIGHT`` at edge ``b+2`` with the value kept, cluster 3 at weight 0 takes no batch, and the probe
       follows. Both resets together then restore 0x11111111
   * - ``axi``
     - ``WEIGHT`` reads 0x11111111 after power-up (0 in the base), byte strobes, five writes refused with
       SLVERR (two through byte strobes), a read and a write of ``WEIGHT`` at one edge
   * - ``random``
     - ``WEIGHT`` writes in the background, with the weights of the always-enabled clusters 0 and 7 nonzero,
       and all-zero writes that must be refused; the probe after each phase

Both revisions run the same twelve names, so the weight-change cases ride on ``credit``, the run of the pick
rule.

Before the revision's RTL existed, these runs were built against a scratch change of the base RTL, made from the
Weighted balancing section and kept outside the repository, where all twelve passed. Four variants of it, each
with one of the reload model's faults (no reload, no rescaling of the waiting batch, a reload that misses the
completion of the second held edge, a zero weight left eligible), each failed the weight-change cases.

Test plan for the weighted-balancing revision
---------------------------------------------

Each case ends with every LOAD register at zero once the block is idle, no ERROR bit set, and the probe. The
names in capitals are the reload model's known-bad variants whose counterexamples the case repeats.

.. list-table::
   :header-rows: 1
   :widths: 26 58 16

   * - Case
     - Stimulus and check
     - Run
   * - weight change with a batch waiting (DR-2, SR-5, ``RELOAD_AFTER_DONE``)
     - every cluster holds one batch and a batch of cost 1,000 waits at the pick behind ``CLUSTER_ENABLE`` 0.
       Every weight is written from 15 to 1, and again from 1 to 15, with cluster ``k``'s completion returned at
       edge ``a + k - 3`` for ``k`` from 0 to 5 around the commit edge ``a``, so completions are registered
       before the write, arrive with it and arrive during the reload. The waiting batch must go to cluster 0,
       and 16 exact picks follow while clusters 6 and 7 and the waiting batch's cluster still hold work
     - ``credit``
   * - batch reaching the pick at the write (SR-5, ``RESCALE_WAITING``)
     - one batch of cost 1,000 taken at every intake edge from ``a - 9`` to ``a + 1``, so that it is loaded
       into C6 before, at and after the commit edge, from weight 1 to 15 and from 15 to 1 (22 cases), with its
       completion held through 12 exact picks
     - ``credit``
   * - zero weight (DR-2, ``RELOAD``, ``ZERO_WEIGHT_MASKED``)
     - cluster 0 holds one batch whose completion returns at the commit edge of the write that sets its weight
       to 0, after which it has the least load. No batch of 40 transfers goes to it, ``LOAD[0]`` reads 0, and
       the probe runs at weight 0 and again after the weight returns to 1
     - ``credit``
   * - reload hold
     - 60 single-patch transfers back to back with a weight write among them. The picks, read from the token
       edges, stop for exactly two edges in one gap, within 8 edges of the commit
     - ``credit``
   * - all weights zero (DR-2)
     - the write is refused with SLVERR, whole or through its byte strobes, and the old weights stay in force
     - ``axi``, ``random``
   * - core reset alone
     - weights kept through the reset and a write taken while it is held, a cluster at weight 0 never picked,
       a transfer and a ``WEIGHT`` write in the first cycles after the reset
     - ``core_reset``
   * - AXI4-Lite reset alone (SR-3)
     - a cluster at weight 0 stays unpicked across the reset, the first address after it reads the weights as
       before, and both resets together restore them
     - ``axi_reset``
   * - scaled load above 22 bits (WB-5)
     - every weight 1 and nothing split. Cluster 2 alone takes 11 pairs of cost 9,800 and then cluster 5 alone
       29, with their completions held, so ``LOAD`` reads 107,800 and 284,200. Cluster 5's weight is then
       written to 15, a scaled load of 4,263,000, and four single patches of cost 40 to 100 with both
       clusters enabled must each go to cluster 2 as exact picks
     - ``credit``
   * - sustained workload at unequal weights
     - two unsplit patches a cycle at the rate of the base revision, shares of the cost by 1/weight
     - ``workload``

Results
~~~~~~~

Both revisions were run by ``.ci/run`` in a fresh clone of commit 61de67f, whose ``make ci`` runs
``signoff run signoff/NAME.toml --only lock,design,bench,mutants,coverage -j 4`` for each revision.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - ``tpr``
     - ``tpr_wb``
   * - lock
     - pass
     - pass
   * - bench, 12 runs
     - all pass
     - all pass
   * - ``bench_unsplit_patches_per_kcycle`` (at least 2,000)
     - 2,000
     - 2,000, and 2,000 at unequal weights
   * - ``bench_intake_to_port_cycles`` (at most 14)
     - 13
     - 13
   * - line coverage
     - 100% (740 of 740)
     - 100% (771 of 771)
   * - branch coverage
     - 99.7% (328 of 329)
     - 99.7% (353 of 354)
   * - mutants, all modules
     - 29 of 30 (1 proved equivalent)
     - 29 of 30 (1 proved equivalent)
   * - mutants, control logic
     - 19 of 20
     - 19 of 20
   * - wall time of the command
     - 9 min 1 s
     - 11 min 15 s

The surviving mutants are the two listed below under what is not covered. An earlier run of ``tpr_wb``
left a third, cost bit 13 stuck at 0 in the load adder, which only a batch of cost 8,192 or more reaches. The
pairs of the costliest patches in ``split`` and ``credit`` now catch it. The branch left open in both revisions
is the cluster port's word count for a split batch of more than four sub-patches, which ``SUB_LANES`` 2 never
forms. The wall times were taken at low priority beside the flow's detailed router, with the two commands
side by side.

Reload model
~~~~~~~~~~~~

``model/murphi/tpr_wb_reload.m`` has one rule per ``clk`` edge, as the pick-loop model does, and runs under
``make -C model/murphi check``. Its state is the ``WEIGHT`` register and the hold count, the product register
of the reload, the C6 batch register with its cost scaled for each cluster, both loads of each cluster, the
pin and C6 registers of the completions with the scaled cost, and the batches that each cluster has not
completed. At each edge the environment chooses a new batch (none, cost 1 or cost 2), which clusters return a
completion, and whether a ``WEIGHT`` write commits and with which weights. Two clusters with weights 0 to 2 and
batch costs 1 and 2 are the least at which a write meets a waiting batch, a completion registered before it
and a completion returned during the reload. A write commits at edge ``w`` and holds the picks at ``w + 1``
and ``w + 2``. At ``w + 1`` the product of each new weight and the unscaled load after that edge is registered,
at ``w + 2`` the scaled load is loaded with that product less the completion of that edge at the new weight,
and at both the waiting batch is scaled again.

Errors are raised for a load or a scaled load below zero or past its bound, and for a batch given to a
cluster at weight 0. Invariants hold each unscaled load equal to the uncompleted cost of its cluster, every
scaled load at zero once the loop is idle, and never all weights zero. Deadlock is checked as in the pick-loop
model, by stopping the traffic and returning every completion as early as it can come. The model leaves out
credit, queue words and staging (a cluster takes a batch while it holds fewer than two uncompleted batches),
``CLUSTER_ENABLE``, the order table and batch contents, and it does not place writes closer together than the
hold.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Model or variant
     - Result or counterexample
     - Check that fails
   * - ``tpr_wb_reload.m``
     - 619,752 states, 4,950,740 rules fired, 35 s; no error, no deadlock
     -
   * - ``RELOAD`` false
     - a cluster holds a batch of cost 1 and returns its completion at the edge where its weight goes from 1
       to 0; the completion is taken off at weight 0
     - drained loop has zero scaled load
   * - ``RESCALE_WAITING`` false
     - a batch loaded into C6 at the commit edge of weights 1 to 2 is charged at weight 1 and completed at 2
     - scaled load below zero
   * - ``RELOAD_AFTER_DONE`` false
     - a completion returned at the commit edge is taken off at the second held edge, after the product
     - drained loop has zero scaled load
   * - ``ZERO_WEIGHT_MASKED`` false
     - a batch arrives after a cluster's weight is set to 0
     - batch given to a cluster at weight zero

The model settles these rules. A completion registered in C6 at or before the commit edge is taken off at the
first held edge, before the product is formed, so it needs no rescaling of its own. A completion returned at
the commit edge or during the hold is registered with the new weights, and the one taken off at the second held
edge must be taken off the product too, or its cost stays on the scaled load for good. A batch loaded into C6
at the commit edge was scaled with the old weights, so the waiting batch must be scaled again during the hold.

What is not covered
-------------------

* The slot ring's freeing has no effect at the ports, because beats are sent only against reserved credit and
  the ring never fills in operation. A mutant of the dispatch queue's sequence FIFO (``pending_seq``)
  therefore survives every run, and no test at the ports can catch it.
* A constant-store read enable stuck at 1 changes only power and survives.
* A load that wraps at 2^22 when a cluster never returns completions is not tested. The interface makes the
  completions the cluster's obligation.
* Scan shift is checked by a script of its own on the netlist, not by this bench.
* Sign-off runs the bench at the default ``SUB_LANES`` of 2. All twelve runs also pass at 4, from a scratch
  copy of the RTL with its default changed. The value 3 has not been run, and the bench's paths that only it
  uses (a largest batch followed by a short one, and credit brought down by sending batches) are
  unexercised.
* No port or register reports ``SUB_LANES``, so a design that forms every split batch with one wrong but
  legal lane count is read as having that count and passes. The token counts, beats and sub-ranges still
  have to agree with each other.
* AXI4-Lite addresses that are not word aligned read as unmapped and are not tested further.
* The scaled loads of ``tpr_wb`` cannot be read. A scaled load left on the highest-numbered cluster moves a
  probe pick only when it is at least that cluster's weight times 9, because a tie goes to the lower number.
* Whether a ``WEIGHT`` write that is refused, or that leaves the weights as they were, holds the pick is not
  specified and not checked. The hold is counted on a write that changes the weights, and its place is checked
  only to within 8 edges of the commit.
* The scaled load of ``tpr_wb`` holds 15 times any 22-bit load, so its bound is the unscaled load's. A cluster
  that lags its completions by more than 427 batches of the largest cost is not tested, as in the base
  revision.

