Models
======

Two kinds of model stand beside the RTL. A reference model in Python computes what the interface
specification defines for each patch and batch, and gives the testbench its expected values. Two Murphi
models, checked with Rumur, cover the credit, completion and order-token protocol and the one-cycle pick loop
that reads and writes that protocol's state. Their findings are rules of the specification.

Reference model
---------------

``model/tpr_model.py`` is plain Python 3.11 with no package beyond the standard library. It holds FP16
decode, culling, factor limiting and rounding by partitioning mode, the patch cost, split level and UV
sub-ranges, batch formation with ``SUB_LANES``, descriptor and constants beats, tokens, and the pick with its
load, credit, queue-word and staging accounting, saturation and error bits. ``Arbiter.clock()`` is one
``clk`` edge with the return timing of the interface specification, and ``OrderRoom`` is the token count and
registered room of the order table.

``model/gen_vectors.py`` writes ``tests/cases/cost_vectors.hex``, one patch a line with 17 hex fields: ID,
domain, partitioning, the six FP16 factors, the culled flag, the six processed factors and the cost. The
processed factors and cost of a culled patch are zero and are not compared. The file covers every domain and
partitioning mode, each used outer factor at zero of either sign, negative, infinite, NaN and negative
subnormal, inner and unused factors at the same values, limiting at infinity, 65,504, subnormals and just
below 1, three neighbouring encodings around each rounding boundary from 1 to 65, the largest costs, and 200
random patches. The unit tests in ``model/tests`` compare FP16 decode against the Python library for all
65,536 encodings, rounding for every positive encoding in each mode, and the committed vectors against the
model.

.. code-block:: sh

   python3 -m unittest discover -s model/tests -t model
   python3 model/gen_vectors.py

Running the Murphi models
-------------------------

.. code-block:: sh

   make -C model/murphi check
   make -C model/murphi mutants

Rumur (Debian package ``rumur``) generates a C verifier, which is compiled with ``cc -O2 -mcx16`` and run
with two threads, cut at 300 s. Outputs go to ``build/model/murphi``. A model passes only when its verifier
reports no error. An error, a deadlock, a liveness failure, a time-out or a missing summary fails the
target. ``mutants`` builds each known-bad variant listed below from the model source and passes only when
the verifier rejects it with the expected message. Variants run on one thread, so that the first error
found is the same on every run.

Message model
-------------

``tpr_protocol.m`` has one message per rule. The block picks each batch in turn for the cluster with the least
``load + cost`` among those with credit for its beats, lowest number on a tie, while the order table has
room. The pick reserves the beats, charges the load and writes the token. Each cluster port sends the
batch's beats one per rule into a cluster buffer of ``INIT_CREDIT`` beats. The cluster takes beats one at a
time and returns one credit for each, assembles the batch, works on it, and then returns its completion
with the cost to the block and its output to primitive reassembly. The order table sends one or two tokens
at a time to reassembly, which raises ``ord_ready`` only with room for two and retires a batch when the
token at its head meets that cluster's output. A core reset is one step that clears the block, the
clusters, reassembly and every message in flight.

.. list-table::
   :header-rows: 1

   * - Size
     - Value
   * - clusters
     - 2
   * - ``INIT_CREDIT``
     - 3 beats
   * - batches
     - 4 a run, each 2 beats at cost 1 or 3 beats at cost 2
   * - order table, reassembly token buffer
     - 2 tokens each
   * - cluster
     - one batch in work, one output waiting for reassembly, one completion on the wire
   * - core resets
     - at most one a run, at any point

Every message that arrives where the state does not expect it is an error: a beat into a full cluster
buffer, a credit that would raise the credit above ``INIT_CREDIT``, a completion with no batch outstanding
or with a cost other than the batch's, a load that would fall below zero, a token out of pick order,
interleaved beats of two batches, and a cluster output that does not match its token. Invariants hold the
credit conserved (credit, beats still to send, beats buffered and credits on the wire add up to
``INIT_CREDIT``), each load equal to the cost of its cluster's uncompleted batches, and zero load with full
credit whenever the system is idle. The cluster compares the beats and cost of every batch with what the
pick charged. Deadlock is checked twice: no state may be without an enabled rule, and from every state the
end of traffic, with all four batches retired and everything idle, must be reachable.

The model leaves out cycle timing, queue words and staging (they are in the pick-loop model), the constant
slot ring, ``CLUSTER_ENABLE``, the order table's pairing register and banks, and the contents of a batch
beyond its beats and cost.

Pick-loop model
---------------

``tpr_pick_loop.m`` has one rule per ``clk`` edge. Its state is the C6 batch register, the loop state of each
cluster (load, credit, free queue words, staging busy count), the pin register of the credit return, the pin
and C6 registers of the completion, the register that reports a word leaving the queue, the pick register,
each staging register and queue, the token register, the order table's count and the registered
``order_room``. At each edge the environment chooses a new batch for C6 (none, short or long), for each
cluster whether its port takes a word and whether it returns a credit, and ``ord_ready``.

.. list-table::
   :header-rows: 1

   * - Event at edge ``t``
     - Effect
   * - pick of a batch of ``w`` words
     - load, credit and free words charged at ``t``, staging busy count set to ``w - 1``; staging loaded at
       ``t+1``
   * - staging
     - one word a cycle from ``t+2``, written to the queue, or passed to the port when the queue is empty
   * - word leaves the queue, credit returned
     - counted for the pick at ``t+2``
   * - completion returned
     - subtracted by the pick at ``t+2``
   * - token
     - counted in the table from ``t+1``; ``order_room`` registered from that count

Batches are scaled by half: a short batch is one beat and one queue word, a long one two of each. Credit is
3 beats and a queue 3 words, the least at which two picks to one cluster meet in staging. The order table
holds 2 tokens with a margin of 2. A beat reaches its cluster only after its word has left the queue. Every
batch costs 1, so a load counts uncompleted batches, and a cluster completes a batch with the credit of its
last beat.

Errors are raised for a staging register loaded while it still holds words, a write to a full queue, credit
below zero or above ``INIT_CREDIT``, free words below zero or above the queue size, a load below zero or above
its bound, and a token written to a full table. Invariants hold credit, free words and load conserved
against what is in flight. For deadlock, a rule may stop the traffic at any state, after which every edge
gives each return as soon as it can come and takes no new batch. Without new work each edge either removes
work or changes nothing, so a state that cannot drain repeats itself, and Rumur reports it as a deadlock.

The model leaves out the order of words inside a queue (it counts them), batches whose beats and words
differ, costs other than 1, a completion later than the credit of its batch's last beat, ``CLUSTER_ENABLE``,
the weights of ``tpr_wb``, the constant slot ring, the SRAM read latency, and the constants crossbar except
as a port that does not take a word. A version with independent completions, and one with the full sizes
of 4 beats and words, each explored more than 1.5 million states and did not finish within 5 minutes.

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``tpr_protocol.m``
     - 1,257,857
     - 6,686,794
     - 28 s
     - no error, liveness proved for every state
   * - ``tpr_pick_loop.m``
     - 278,022
     - 5,168,786
     - 29 s
     - no error, no deadlock
   * - ``tpr_pick_loop.m``, staging busy count set to ``w``
     - 265,428
     - 4,886,192
     - 27 s
     - no error, no deadlock

Each variant below is a rule that the design rejected. Each is rejected by the check, which shows that the
check can fail.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Variant
     - Counterexample
     - Check that fails
   * - constants reused across batches
     - a split patch's second batch goes to the port that sent its first and skips its constants beat
     - credit conserved (one beat of credit is never returned)
   * - pick without order-table room
     - three picks while reassembly holds ``ord_ready`` low
     - order table overrun
   * - core reset of the block alone
     - reset after the first beat of a batch has reached its cluster
     - credit conserved (the beat's credit is both home and owed)
   * - ``INIT_CREDIT`` below the largest batch
     - a 3-beat batch against 2 beats of credit is never eligible
     - deadlock
   * - eligibility registered in C6
     - a short batch and two long ones back to back; the second long batch is picked against credit that
       the first has taken
     - credit below zero, at the fourth edge
   * - staging busy count set to ``w - 2``
     - a long batch and then a short one to the same cluster on consecutive edges
     - staging overrun
   * - ``order_room`` margin of 1
     - three back-to-back picks with ``ord_ready`` low
     - order table overrun
   * - probe: table never full
     - two back-to-back picks with ``ord_ready`` low fill the table
     - reported as expected, so the margin of 2 lets the table fill

Findings
--------

The models settle these rules, which the specification states:

* A split batch sends its own constants beat, and later sub-patches of that batch carry the reuse flag, so
  the beats charged at the pick always equal the beats sent. Reuse across batches leaks one beat of credit
  each time.
* The order-table room is a term of every pick. Without it a token has nowhere to go.
* The core reset resets the clusters and reassembly in the same cycle. Reset alone, the block finds credit
  owned twice.
* ``INIT_CREDIT`` must be at least the beats of the largest batch, ``SUB_LANES + 1`` for a split batch and 4
  for an unsplit pair, or that batch is never eligible and the intake stalls for good. At 32 beats it is.
* Credit, free queue words and the staging busy count are loop state. Registered in C6 they let two picks
  in a row spend the same credit.
* A pick at edge ``t`` of a batch of ``w`` words keeps its cluster ineligible for the picks at edges ``t+1``
  to ``t+w-1``, so the next batch can follow at ``t+w``. Staging loads at ``t+1`` and sends its last word at
  ``t+w+1``, the edge at which that next batch loads, so ``w - 1`` is the tightest busy count that never
  overruns staging. A count of ``w`` is also safe and costs one cycle a batch, and ``w - 2`` overruns. The
  reference model uses ``w - 1``, and a testbench that predicts picks exactly must use the same.
* ``order_room`` is registered from the tokens held plus the token register, so it cannot see the pick at
  the edge where it is registered or the pick that uses it. Its margin must therefore be 2. With 2, a table
  behind ``ord_ready`` held low fills to exactly 2,048 tokens and the pick stops. A margin of 1 overruns the
  table, and a margin of 4 would stop the pick with 2,046 tokens held.
* A load is the cost of its cluster's uncompleted batches. Nothing in the block bounds it, because credit
  returns when a beat is taken, not when its batch completes. The 22-bit load holds 4,194,303, which is 427
  batches of the largest cost (two patches of 4,900). In ``tpr_wb`` the scaled load is 26 bits, which holds
  15 times that, so the bound is the same at every weight. A cluster must not hold more uncompleted cost than
  that, or its load wraps.
* ``ord_ready`` high means reassembly can take two tokens, because the table may send two in that transfer.

Testbench cases
---------------

Each counterexample gives a case for the top-level testbench:

* Reuse: one cluster enabled and a patch split into eight sub-patches, so both batches go to that cluster
  back to back. Each batch sends ``m + 1`` beats, its first descriptor has reuse 0 and it ends with its own
  constants beat. ``CREDIT`` reads 32 once the block is idle.
* Order room: ``ord_ready`` held low with batches offered back to back. Exactly 2,048 batches are picked and
  the pick then stops. With ``ord_ready`` high again, all 2,048 tokens leave in order and traffic resumes.
* Core reset: a reset in the cycle after the first beat of a batch reaches its cluster, with the cluster and
  reassembly models reset together. No error bit is set and every ``CREDIT`` reads 32 afterwards.
* Credit below the batch: a cluster that withholds credit until it holds 4 beats, with a split batch of
  five beats offered. The batch goes to another cluster, or waits while that cluster is the only one
  enabled, and is sent once the fifth credit returns.
* Back-to-back picks: the cluster with the lowest load is offered a two-patch batch and then a one-patch
  batch on consecutive cycles, with its credit covering only the first. No beat arrives beyond the credit
  it has given, and both batches arrive whole and in pick order.
* Staging: one cluster enabled, a two-patch batch followed at once by a one-patch batch. The second batch's
  token and beats follow the first's with none lost or reordered, and the second pick waits for staging.
