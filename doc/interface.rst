Interface
=========

The block has six interfaces: the patch intake from hull-shader output, eight credit-based cluster ports with
their completion returns, the order-token port to primitive reassembly, an AXI4-Lite configuration port, and
the clock, phase, reset and scan pins. Every port except the AXI4-Lite channels is timed on ``clk``. The
AXI4-Lite channels are timed on ``axi_clk``, which the block makes from ``clk`` and ``axi_phase``.

This document states what is seen at the ports and registers. Figures that the testbench checks are given
here once.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.176 ns; also the scan shift clock
   * - ``axi_phase``
     - in
     - 1
     - high in the ``clk`` cycle that begins on a rising edge of the chip's AXI4-Lite clock
   * - ``rst_n``
     - in
     - 1
     - core reset, synchronous, active low
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; low in functional operation
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs
   * - ``in_valid``
     - in
     - 2
     - patch valid per lane; lane 1 only with lane 0
   * - ``in_ready``
     - out
     - 1
     - intake ready, for both lanes
   * - ``in_id``
     - in
     - 32
     - patch ID, 16 bits per lane
   * - ``in_domain``
     - in
     - 4
     - domain type, 2 bits per lane
   * - ``in_partition``
     - in
     - 4
     - partitioning mode, 2 bits per lane
   * - ``in_factor``
     - in
     - 192
     - six FP16 tessellation factors per lane
   * - ``in_const``
     - in
     - 256
     - patch constants, 128 bits per lane
   * - ``cl_valid``
     - out
     - 8
     - beat valid, one per cluster
   * - ``cl_data``
     - out
     - 1152
     - beat, 144 bits per cluster
   * - ``cl_credit``
     - in
     - 8
     - one beat of credit returned, one per cluster
   * - ``cl_done_valid``
     - in
     - 8
     - batch completed, one per cluster
   * - ``cl_done_cost``
     - in
     - 128
     - cost of the completed batch, 16 bits per cluster
   * - ``ord_valid``
     - out
     - 2
     - token valid per lane; lane 1 only with lane 0
   * - ``ord_ready``
     - in
     - 1
     - token ready, for both lanes
   * - ``ord_token``
     - out
     - 64
     - order tokens, 32 bits per lane
   * - ``s_axil_*``
     - both
     - 113
     - AXI4-Lite slave: AW (``awvalid``, ``awready``, ``awaddr[11:0]``, ``awprot[2:0]``), W (``wvalid``,
       ``wready``, ``wdata[31:0]``, ``wstrb[3:0]``), B (``bvalid``, ``bready``, ``bresp[1:0]``), AR
       (``arvalid``, ``arready``, ``araddr[11:0]``, ``arprot[2:0]``), R (``rvalid``, ``rready``,
       ``rdata[31:0]``, ``rresp[1:0]``) and ``s_axil_aresetn``

Lane ``l`` of a bus occupies the bits ``[W*l + W-1 : W*l]`` for a field of width ``W`` per lane, and cluster
``k`` of a cluster bus occupies ``[W*k + W-1 : W*k]``. Lane 0 is older than lane 1 in API order.

Patch intake
------------

A transfer happens at a rising ``clk`` edge at which ``in_valid[0]`` and ``in_ready`` are both high. It
carries lane 0, and lane 1 as well when ``in_valid[1]`` is high. ``in_valid[1]`` without ``in_valid[0]`` is
an error of the sender and the block ignores both lanes in that cycle. ``in_ready`` does not depend on
``in_valid`` in the same cycle. Every patch transferred, culled or not, counts in ``PATCH_COUNT``.

Patch fields
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Field
     - Bits per lane
     - Values
   * - ID
     - 16
     - any; carried to the descriptors and tokens
   * - domain
     - 2
     - 0 triangle, 1 quad, 2 isoline, 3 reserved (culled)
   * - partitioning
     - 2
     - 0 integer, 1 pow2, 2 fractional odd, 3 fractional even
   * - factor ``f``
     - 16 at ``[16f+15:16f]``
     - FP16; ``f`` 0 to 3 are the outer factors, 4 and 5 the inner ones
   * - constants
     - 128
     - passed to the cluster unchanged

The factors that a domain uses are:

.. list-table::
   :header-rows: 1

   * - Domain
     - Outer factors used
     - Inner factors used
   * - triangle
     - 0, 1, 2
     - 4
   * - quad
     - 0, 1, 2, 3
     - 4, 5
   * - isoline
     - 0 (line density), 1 (line detail)
     - none

A factor that its domain does not use is ignored, whatever its value, and its processed value is 1.

Culling
~~~~~~~

A patch is culled when any outer factor that its domain uses is zero of either sign, negative, or NaN, or
when its domain is 3. A culled patch gets no batch, no beat and no token. It takes a slot in the constant
store like any other patch, and that slot is freed in ring order. Culled patches count in ``CULL_COUNT``.

Factor processing
~~~~~~~~~~~~~~~~~

Each used factor of a patch that is not culled is first limited. An inner factor that is zero, negative or
NaN is taken as 1. Positive infinity and every value above 64 are taken as 64. Values below 1 (subnormals
included) are taken as 1. The limited value ``x`` is then rounded up by the partitioning mode:

.. list-table::
   :header-rows: 1

   * - Partitioning
     - Processed factor
     - Range
   * - integer
     - the smallest integer at least ``x``
     - 1 to 64
   * - pow2
     - the smallest power of two at least ``x``
     - 1 to 64
   * - fractional odd
     - the smallest odd integer at least ``min(x, 63)``
     - 1 to 63
   * - fractional even
     - the smallest even integer at least ``x``
     - 2 to 64

Processed factors are 7-bit unsigned integers. The isoline's two outer factors are rounded like the others.

Cost
~~~~

The cost estimates the domain points of a patch from a product of processed factors with an accumulate term.
With ``o0`` to ``o3`` the processed outer factors and ``i0``, ``i1`` the processed inner ones:

.. list-table::
   :header-rows: 1

   * - Domain
     - Product ``P = A * B + C``
     - Weight ``K`` (integer, pow2)
     - Weight ``K`` (fractional)
   * - triangle
     - ``i0 * i0 + (o0 + o1 + o2)``
     - 6
     - 7
   * - quad
     - ``i0 * i1 + (o0 + o1 + o2 + o3)``
     - 8
     - 9
   * - isoline
     - ``o0 * o1 + o0``
     - 8
     - 9

The patch cost is ``floor(P * K / 8) + 4``, a 16-bit value from 6 to 4,900. The products are formed in
radix-4 Booth multipliers with an accumulate input (Booth-recoded array multipliers, in the reference document
on Booth multipliers) and the weights by shift-add constant multiplication (the reference document on
constant-coefficient multipliers, on shift-add decomposition).

Splitting
~~~~~~~~~

``SPLIT_THRESHOLD`` holds a 16-bit threshold ``T``. A patch with cost at most ``T`` is not split. Otherwise
its split level ``s`` is the smallest value from 1 to 6 for which ``cost >> s`` is at most ``T``, or 6 when
none is. The patch is then cut into ``n = 2^s`` sub-patches over the UV domain, ``su = ceil(s/2)`` levels in
U and ``sv = floor(s/2)`` in V. Sub-patch ``j`` (0 to ``n-1``) has ``ju = j mod 2^su`` and ``jv = j >> su``
and covers

* ``u0 = ju * (64 >> su)``, ``u1 = u0 + (64 >> su)``,
* ``v0 = jv * (64 >> sv)``, ``v1 = v0 + (64 >> sv)``,

in units of 1/64 of the domain. An unsplit patch covers 0 to 64 in both. The cost of each sub-patch is
``cost >> s``, which can be zero.

The threshold in force in the cycle in which a patch's first batch is formed decides its split, and the
split level and sub-patch cost are then held for the rest of that patch. A change of ``SPLIT_THRESHOLD``
while a patch is being split does not change that patch. Lane 1 shares lane 0's batch only when both are
unsplit under the threshold in force in the cycle in which that batch is formed. Otherwise lane 1's split is
decided in the cycle of its own first batch, which comes after lane 0's batches.

Batches
~~~~~~~

A batch is what one pick gives to one cluster. It is either up to two unsplit patches of one intake transfer,
in lane order, or up to ``SUB_LANES`` consecutive sub-patches of one split patch: batch ``b`` of a patch holds
sub-patches ``b * SUB_LANES`` to ``min(n, (b+1) * SUB_LANES) - 1``. The batches of one transfer are formed
in API order: lane 0 first, then lane 1. Two unsplit patches of one transfer share a batch under the
condition given in Splitting, and a split patch never shares a batch with another patch. ``SUB_LANES`` is a
parameter of ``tpr`` from 2 to 4, and it is 2 in this revision.

The batch cost is the sum of its items' costs. Its beats are two per unsplit patch, and one per sub-patch
plus one constants beat for a split batch. Its queue words are two per unsplit patch, and two plus one per
four sub-patches (rounded up) for a split batch.

.. list-table::
   :header-rows: 1

   * - Batch
     - Items
     - Beats
     - Queue words
   * - unsplit, one patch
     - 1
     - 2
     - 2
   * - unsplit, two patches
     - 2
     - 4
     - 4
   * - split, ``m`` sub-patches
     - ``m``
     - ``m + 1``
     - ``2 + ceil(m/4)``

Pick
~~~~

One batch is picked a cycle at most, in API order. A cluster ``k`` is eligible when

* bit ``k`` of ``CLUSTER_ENABLE`` is set,
* its credit is at least the batch's beats,
* its dispatch queue has room for the batch's words,
* its staging register is free, and
* the order table has room for the batch's token.

A batch at the pick is picked at the first edge at which a cluster is eligible for it. A transfer whose
patches are all culled takes one pick cycle without a pick.

Among eligible clusters the pick takes the one with the least ``load[k] + cost``, and the lowest cluster number
on a tie. In the same cycle the chosen cluster's load gains the batch cost and its credit loses the batch's
beats, and every cluster's load loses the cost of the completion that it returned two cycles earlier. When no
cluster is eligible the batch waits, and the intake stalls behind it. A load that a completion would take
below zero is set to zero and sets that cluster's load-underflow bit in ``ERROR``. Loads are 22 bits.

The order-table condition is the same for every cluster. It stops all picks when the table, its staging and
pairing registers and the tokens picked but not yet written would otherwise hold more than 2,048 tokens.

Constant slots
~~~~~~~~~~~~~~

Each transferred patch takes the next of 512 slots in ring order, and a core reset restarts the ring at slot 0.
A slot is freed once every item that was queued before it, and every item of its own patch, has left its cluster
port, and once no patch older than it remains ahead of the pick. ``in_ready`` is low while fewer than two slots
are free. Beats are sent only against credit reserved at the pick, so an item leaves its port within a few
cycles of its pick, and fewer than 512 slots are ever in use in operation. The ring check is a guard, and it has
no effect at the ports.

Cluster ports
-------------

Cluster ``k`` receives beats on ``cl_valid[k]`` and ``cl_data[144k+143:144k]``. A beat is transferred in every
cycle in which ``cl_valid[k]`` is high; there is no ready signal. The block sends a beat only against credit
that it has reserved, so the cluster must accept every beat. Each beat of a batch is sent once, and the beats
of one batch are sent in this order:

* unsplit batch: descriptor 0, descriptor 1, constants 0, constants 1 (the second patch's beats only when the
  batch holds two patches);
* split batch: the descriptors of its sub-patches in index order, then one constants beat.

Beats of one batch may be separated by idle cycles, and batches to one cluster leave in pick order. The
first beat of a batch picked at edge ``p`` is driven from edge ``p+4`` when its port drove the last beat of
the port's previous batch by edge ``p+1``, and otherwise no later than ten cycles after the later of edge
``p+4`` and the edge that drove that beat.

Descriptor beat
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 143:142
     - beat type, ``01``
   * - 141
     - reuse: this sub-patch has no constants beat of its own and uses its batch's constants beat
   * - 140
     - last beat of the batch (always 0 on a descriptor)
   * - 139
     - first sub-patch of its patch (1 for an unsplit patch)
   * - 138
     - last sub-patch of its patch (1 for an unsplit patch)
   * - 137
     - split patch
   * - 136:131
     - sub-patch index ``j``
   * - 130:128
     - split level ``s`` (0 for an unsplit patch)
   * - 127:121
     - ``u0``
   * - 120:114
     - ``u1``
   * - 113:107
     - ``v0``
   * - 106:100
     - ``v1``
   * - 99:84
     - item cost (the patch's, or the sub-patch's)
   * - 83:68
     - patch ID
   * - 67:66
     - domain
   * - 65:64
     - partitioning
   * - 63:55
     - constant slot
   * - 54:42
     - zero
   * - 41:0
     - processed factors, factor ``f`` at ``[7f+6:7f]``

Constants beat
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 143:142
     - beat type, ``10``
   * - 141
     - zero
   * - 140
     - last beat of the batch
   * - 139:128
     - zero
   * - 127:0
     - the patch's constants, as received at the intake

The first sub-patch of a split batch has reuse 0 and every later one reuse 1, so a split batch sends its
constants exactly once whichever cluster it goes to, and the beats charged at the pick always equal the
beats sent.

Credit and completions
~~~~~~~~~~~~~~~~~~~~~~

After reset each cluster's credit is ``INIT_CREDIT`` beats. A pick reserves the batch's beats. Each cycle in
which ``cl_credit[k]`` is high returns one beat. A return that would raise the credit above ``INIT_CREDIT``
is dropped and sets that cluster's credit-overflow bit in ``ERROR``. A cluster must return a completion for
every batch it receives, because the block does not bound a load: a 22-bit load wraps after about 427
batches of the largest cost that are never completed. The bound is the same in ``tpr_wb`` at every weight,
because its scaled loads hold 15 times any 22-bit load.

``cl_done_valid[k]`` with ``cl_done_cost[16k+15:16k]`` reports that cluster ``k`` has finished a batch. The
cost returned is the batch cost that was sent with it: the sum of the item costs in its descriptors. A
completion received at edge ``t`` is subtracted from the load by the pick at edge ``t+2``. A credit received
at edge ``t`` is added at edge ``t+1``, together with any pick at that edge, so ``CREDIT`` shows it from edge
``t+1`` and the pick at edge ``t+2`` is the first to count it. A credit or completion applied at the edge of a
pick to its cluster is combined with that pick, and neither is lost.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
   * - ``INIT_CREDIT``
     - 32 beats per cluster
   * - dispatch queue
     - 64 words of 64 bits per cluster
   * - constant slots
     - 512
   * - order table
     - 2,048 tokens

Queue records
~~~~~~~~~~~~~

Each cluster's dispatch queue holds 64-bit words. A batch is written as its patch records and, for a split
batch, its sub-range words. An unsplit batch is patch 0 word 0, patch 0 word 1, then patch 1 word 0 and
patch 1 word 1 when it holds two patches. A split batch is the parent patch's word 0 and word 1, then one
sub-range word for every four sub-patches. The words are internal, but they fix what a descriptor carries.

.. list-table:: Patch word 0
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - ``01``
   * - 61
     - split batch
   * - 60:58
     - items in the batch
   * - 57:55
     - split level ``s``
   * - 54:49
     - index of the batch's first sub-patch
   * - 48
     - the batch holds the first sub-patch of its patch
   * - 47
     - the batch holds the last sub-patch of its patch
   * - 46:31
     - item cost
   * - 30:15
     - patch ID
   * - 14:13
     - domain
   * - 12:11
     - partitioning
   * - 10:9
     - zero
   * - 8:0
     - constant slot

.. list-table:: Patch word 1
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - ``10``
   * - 61:42
     - zero
   * - 41:0
     - processed factors, factor ``f`` at ``[7f+6:7f]``

.. list-table:: Sub-range word, entry ``e`` at ``[16e+15:16e]``
   :header-rows: 1

   * - Bits of the entry
     - Field
   * - 15
     - valid: sub-patch ``first + 4w + e`` is in the batch, for sub-range word ``w``
   * - 14
     - zero
   * - 13:7
     - ``u0``
   * - 6:0
     - ``v0``

``u1`` and ``v1`` follow from ``s``. Entries at or above ``SUB_LANES`` are zero.

Order tokens
------------

One token is written for each batch at its pick, and tokens leave in pick order. A transfer happens at a rising
edge at which ``ord_valid[0]`` and ``ord_ready`` are high, and takes lane 0 and, when ``ord_valid[1]`` is high,
lane 1, which is the younger. ``ord_valid`` does not depend on ``ord_ready`` in the same cycle. While
``ord_valid[0]`` is high and ``ord_ready`` is low, ``ord_valid`` and ``ord_token`` hold. With ``ord_ready`` held
low the table keeps up to 2,048 tokens and then stops the pick. A lone token is sent without waiting for a
partner. ``ord_ready`` high means that reassembly can take two tokens in that cycle.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:25
     - zero
   * - 24
     - split batch
   * - 23
     - the batch holds the last sub-patch of its patch (1 for an unsplit batch)
   * - 22
     - the batch holds the first sub-patch of its patch (1 for an unsplit batch)
   * - 21:19
     - items in the batch, 1 to ``SUB_LANES``
   * - 18:16
     - cluster
   * - 15:0
     - ID of the batch's first patch

Clocks and phase
----------------

The chip's AXI4-Lite clock is ``clk`` divided by two. ``axi_phase`` must be high in exactly the ``clk``
cycles that begin on a rising edge of that clock. The block registers ``axi_phase`` at its pin and uses the
registered value to open the clock gate ``u_axi_clock_gate`` on ``clk`` for the next rising edge, so the
block's ``axi_clk`` rises on the same ``clk`` edges as the chip's AXI4-Lite clock. The AXI4-Lite ports are
sampled and driven on those edges only. ``axi_phase`` must toggle while either reset is held.

In scan shift ``scan_en`` is high, every clock gate is open, and ``clk`` runs at 100 MHz. ``scan_en`` must be
low in functional operation.

Resets
------

``rst_n`` resets the core: intake, cost lanes, splitter, arbiter, queues, cluster ports, order table, the
counters and ``ERROR``. It is registered at its pin and distributed through a second register, so a reset
takes effect two cycles after it is sampled. If ``rst_n`` is first sampled low at edge ``n``, every core
register holds its reset value after edge ``n+2`` for as long as ``rst_n`` stays low. ``in_ready`` is low
after edge ``n``, so no transfer is taken from edge ``n+1`` until the release; it is cleared by the pin value,
the pin register and the core reset in turn, which holds it low through a reset of one cycle too. A transfer
taken at edge ``n`` is lost with the rest of the traffic in flight. ``cl_valid`` and ``ord_valid`` are low
after edge ``n+2``. If ``rst_n`` is first sampled high again at edge ``m``, ``in_ready`` is high in the cycle
after edge ``m+2``, so a patch offered then is accepted at edge ``m+3``. After the reset every load is zero
and every credit is ``INIT_CREDIT``.

``rst_n`` is the front-end reset. The eight clusters and primitive reassembly must be reset in the same
cycle, because the core reset discards queued batches whose tokens may have left already and leaves no
credit or completion in flight. Credit returns and completions received while the core is in reset are
ignored.

``s_axil_aresetn`` resets the AXI4-Lite channel logic. It is sampled on ``axi_clk``. A master must hold its
valid signals low while ``s_axil_aresetn`` is low, as AXI4 requires. If it is first sampled low at
``axi_clk`` edge ``a``, ``AWREADY``, ``WREADY``, ``ARREADY``, ``BVALID`` and ``RVALID`` are low after edge
``a``, and a pending write or read is dropped at that edge, together with any half of a write already
accepted. If it is first sampled high again at edge ``b``, the ready signals are high after edge ``b+1``, so
an address offered in the first ``axi_clk`` cycle after the release is accepted at edge ``b+2``.

A reset of one domain alone leaves the other running:

* While only the core is in reset, AXI4-Lite reads and writes complete. Configuration registers keep and
  accept values, and status registers read their reset values (``STATUS`` bit 0 is set).
* While only AXI4-Lite is in reset, the core keeps running with the configuration in force. An AXI4-Lite
  reset alone does not change ``CLUSTER_ENABLE``, ``SPLIT_THRESHOLD`` or the cluster weights, so a disabled
  cluster stays disabled.
* Configuration registers take their reset values only at an ``axi_clk`` edge at which both resets are in
  effect, as at power-up. For this rule the core reset is in effect at ``clk`` edges ``n+2`` to ``m+1`` and
  the AXI4-Lite reset at ``axi_clk`` edges ``a+1`` to ``b``.

AXI4-Lite registers
-------------------

The slave holds one write and one read at a time. ``AWREADY`` and ``WREADY`` are low while ``BVALID`` is
high, so the next write is accepted no earlier than the edge after the B handshake, and ``ARREADY`` is low
while ``RVALID`` is high. The slave therefore takes at most one write and one read every two ``axi_clk``
cycles. The whole 12-bit address is decoded, so an address that is not a multiple of 4 reads as unlisted.
In the base revision, bits 31:16 of ``WDATA`` and bits 3:2 of ``WSTRB`` are ignored, because no register of
that revision is wider than 16 bits. In ``tpr_wb`` they write ``WEIGHT``. AW and W may arrive in either order or together; the
write commits at the ``axi_clk`` edge at which the second of them is accepted, and ``BVALID`` is high from
the next cycle until ``BREADY``. ``AWREADY`` and ``WREADY`` stay low for a channel whose half of the write
has been accepted until the response has been taken. A read returns ``RVALID`` in the cycle after its address
is accepted, and holds it until ``RREADY``. ``ARREADY`` is low while a read response is pending. ``WSTRB``
selects the bytes written. ``AWPROT`` and ``ARPROT`` are ignored. Every response is OKAY unless stated.
Addresses not listed read zero and ignore writes, and bits outside a register's listed fields read zero and
ignore writes.

A read returns the register as it was before the edge at which its address was accepted. A read and a write
of one register that take effect at the same edge therefore give the old value to the read, and a read
accepted at a later edge sees the new one. Status registers are sampled at the same edge.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 14 48

   * - Offset
     - Register
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``ID``
     - RO
     - 0x54500001
     - block and revision
   * - 0x004
     - ``STATUS``
     - RO
     - 0x1 in reset
     - 0: the core is in reset; 1: idle, with no patch in the block, every queue, staging register and port
       empty and the order table empty
   * - 0x008
     - ``CLUSTER_ENABLE``
     - RW
     - 0xFF
     - 7:0: cluster ``k`` may be picked when bit ``k`` is set
   * - 0x00C
     - ``SPLIT_THRESHOLD``
     - RW
     - 0x0200
     - 15:0: split threshold ``T``
   * - 0x010
     - ``ERROR``
     - RW1C
     - 0
     - 7:0 load underflow, 15:8 credit overflow, per cluster; sticky until written with 1
   * - 0x014
     - ``PATCH_COUNT``
     - RO
     - 0
     - patches transferred at the intake, modulo 2^32
   * - 0x018
     - ``BATCH_COUNT``
     - RO
     - 0
     - batches picked, modulo 2^32
   * - 0x01C
     - ``CULL_COUNT``
     - RO
     - 0
     - patches culled, modulo 2^32
   * - 0x020 + 4k
     - ``LOAD[k]``
     - RO
     - 0
     - 21:0: cluster ``k``'s load
   * - 0x040 + 4k
     - ``CREDIT[k]``
     - RO
     - 32
     - 5:0: cluster ``k``'s credit in beats
   * - 0x060
     - ``WEIGHT``
     - RO (base), RW (``tpr_wb``)
     - 0 (base), 0x11111111 (``tpr_wb``)
     - base: reads zero and ignores writes; ``tpr_wb``: ``4k+3:4k`` is cluster ``k``'s weight, 0 to 15, 0
       disabling the cluster. A write whose merged value is zero is refused with SLVERR on ``BRESP`` and
       changes nothing. Every accepted write holds the pick at the next two ``clk`` edges while the scaled
       loads are reloaded (the specification's Weighted balancing section)

``PATCH_COUNT`` includes a transfer at edge ``t`` from edge ``t+2``, and ``BATCH_COUNT`` a pick at edge
``p`` from edge ``p+2``. A read accepted at ``axi_clk`` edge ``E`` returns the ``clk``-domain status as it
was after the preceding ``clk`` edge.

A transfer leaves C5, the stage that forms batches (the specification's Pipeline section), at the edge that
forms its last batch, or at the first edge after it reaches C5 when all its patches are culled. ``STATUS``
bit 1 follows the block with a lag of up to three ``clk`` cycles, and a culled patch is in the block until its
transfer leaves C5. A culled patch counts in ``CULL_COUNT`` from the second edge after its transfer leaves
C5, before any batch of a later transfer is picked.

A configuration write is in force in the core from the ``clk`` cycle after the ``axi_clk`` edge at which it
commits, so from the first cycle in which ``BVALID`` is high. ``CLUSTER_ENABLE`` is read at every pick. A
cluster disabled while it holds work still sends that work and returns its completions, and its load falls
to zero. A write of 1 to an ``ERROR`` bit clears it in the ``clk`` cycle after the ``axi_clk`` edge at which the
write commits. An error event for that bit in that cycle or later leaves the bit set. A load underflow sets
its bit one edge after the load update, at edge ``t+3`` for a completion received at edge ``t``. A credit
overflow sets its bit one edge after the credit update, at edge ``t+2`` for a return received at edge ``t``.

Meetings on one resource
------------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Requests that meet
     - Outcome
   * - AXI4-Lite write and read of one register at one edge
     - the read returns the old value
   * - AW before W, W before AW, or both together
     - one write, committed when the second half is accepted
   * - credit return or completion applied at the edge of a pick to its cluster
     - both applied with the pick; nothing is lost
   * - ``SPLIT_THRESHOLD`` written during a split
     - the patch being split keeps its split; later patches use the new threshold
   * - ``CLUSTER_ENABLE`` cleared while the cluster holds work
     - no new pick goes to it; its queued work is sent and completes
   * - two patches of one transfer
     - lane 0 is ahead of lane 1 in batches, beats and tokens
   * - core reset alone in mid-traffic
     - all traffic in flight is lost; AXI4-Lite keeps running; clusters and reassembly are reset with the core
   * - AXI4-Lite reset alone in mid-traffic
     - the pending AXI4-Lite transfer is dropped; configuration and traffic continue unchanged
   * - first transfer after a core reset
     - accepted at edge ``m+3``
   * - first AXI4-Lite address after an AXI4-Lite reset
     - accepted at ``axi_clk`` edge ``b+2``

Latency and rate
----------------

Latency is counted from the edge at which a patch is transferred at the intake to the edge from which the
last beat of that patch is driven on its cluster port (the cluster samples it one edge later). For a split
patch it is counted to the last beat of its first batch. Without contention, with credit available and
queues empty, it is at most 14 cycles for both lanes. The batches of lane 0 ahead of lane 1 count as
contention. The pipeline gives 13 for lane 1 of an unsplit batch.

With every cluster returning credit at the minimum round trip and completions at full rate, the block takes
two unsplit patches every cycle, one batch a pick, and ``in_ready`` stays high.
