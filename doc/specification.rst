=========================
Margao-PRE specification
=========================

Margao-PRE is the pegged-order repricing engine of one instrument group.
When a reference price changes, it reads every resting pegged order,
prices each one under the old and the new reference, and sends the orders
whose price moved back to the match engine in time priority.
It is built in ASAP7 as one top level, ``pre_top``, over eight identical
hardened partitions, ``pre_part``, and runs on ``core_clk`` at 714 ps
(1.4 GHz).
Each partition holds ``LANES`` lanes (``pre_pkg::LANES``, 4 as built,
legal 2 to 5), the count that gives the 64 record macros of the
requirements (see Sizes and margins).
Each lane keeps a ring of 256 records of 128 bits in two
``fakeram_256x64`` macros, so a partition holds eight macros and 1,024
orders, and the engine 64 macros and 8,192 orders.
These counts follow ``LANES`` at two macros and 256 orders a lane.

The ports, the order ops, the rejection rules, the lane slot rule that the
match engine mirrors, the outcome of requests that meet, and the full
register table are given in the Margao-PRE interface document.
This document gives the design, its rules and its physical plan.


Operation
=========

Scan
----

A reference change (tag, instrument, old bid and ask, new bid and ask) is
accepted on the reference port.
The top opens a hazard entry for it and places it in the scan queue.
One scan runs at a time.
When the previous scan has completed, the scan start leaves the queue and
is broadcast to every lane of the eight partitions.

Each lane then reads its ring once, one slot a cycle, from its oldest
written slot, and prices each live record under the old and the new
reference.
A live record of the reference's instrument whose two prices differ is a
moved order.
Moved orders leave the lane in ring order through its pricing pipeline and
its output FIFO.
When no live slot remains ahead of its read pointer, the lane closes its
stream with an end-of-scan marker.
A lane whose moved orders the merge cannot take yet, because other lanes
still hold older ones, defers them to a second read after its pass
instead of stalling its reads (see Deferred records).

Lanes and rings
---------------

Records are written at a lane's tail, which then advances, so that ring
order from the oldest written slot is sequence order.
The match engine keeps it so.
It gives every record that it places in a ring a sequence from one counter
at the time it sends the op, both for a new order (INSERT) and for an order
that it moves to a lane's tail after a requeue (MOVE).
It also keeps each lane's tail slot free, by moving a resting order that
blocks the tail forward one slot with the run of live records behind it.
Inserts are spread over the lanes in turn, so that the lanes hold
interleaved sequence ranges.

A cancel clears the live bit of the order's slot at once, even during a
pass.
Inserts and moves are written only outside a pass.
Each lane queues up to four of them, in arrival order, together with the
scan start, and writes them before it starts its next pass.
Every op accepted before a reference is therefore written before that
reference's pass, and no op accepted after it.

Merge by sequence
-----------------

A tree of two-input merge nodes combines the lanes into one stream in
sequence order: ``LANES - 1`` nodes in each partition and seven in the top.
Beside its items, each link carries a bound (the watermark), which states
that nothing the link sends later in this scan has a lower sequence.
A node forwards the older of its two heads as soon as the other input's
head, bound or end marker shows that nothing older can follow on that
input.
A lane raises its bound on every written slot that it reads, live or dead,
so a lane that finds few moved orders does not hold back the others.
A node forwards one end marker after both inputs have delivered theirs,
so consecutive scans never mix.

Requeue and stamps
------------------

The top stamps each moved order with the value of the ``NEXT_STAMP``
register, which then increments, and sends it on the requeue port at up to
one order a cycle.
The stamp orders the requeue stream only and never enters a ring.
An order takes its stamp in the cycle in which it is first offered on
``rq_`` and keeps it until it is taken, and ``NEXT_STAMP`` increments in
that cycle, so while an order is offered the register reads its stamp
plus one.
A write of ``NEXT_STAMP`` never changes an offered order.
An order offered in the cycle in which the core applies the write takes
the old value, and the written value is the stamp of the next order
offered after it.
Bytes whose strobe is clear keep the value that ``NEXT_STAMP`` holds when
the core applies the write.
The match engine moves each requeued order to its lane's tail with a MOVE
that carries a new sequence from its counter, allocated when the MOVE is
sent, with MOVEs sent in requeue order.
Until that MOVE lands, the order keeps its old slot and sequence, and a
scan in that window ranks it by them.

A scan completes when the requeue unit consumes the end marker at the root
of the top's merge tree, which follows the last moved order of the scan
on the requeue port.
A scan waits only for the requeue port, never for the order path, while
ops held behind a pass wait for the scan.
The match engine therefore takes requeues without waiting for its own
order-path traffic and can hold the MOVEs of a whole scan, which the
interface document sets as a rule.

Hazard queries
--------------

The match engine asks the hazard table whether a price of an instrument
may still be repriced.
Each accepted reference holds an entry until its scan completes.
The entry covers its instrument over the band between the lowest and the
highest of its four prices, widened on each side by ``W``, the largest
offset magnitude accepted since the last core reset.
A query inside an open entry's band is held until every entry that holds
it has retired, and is then answered on answer slot 1.
Any other query is answered on answer slot 0 at a fixed latency.


Pricing
=======

A record is priced under one reference (bid, ask) as follows.

.. list-table::
   :header-rows: 1

   * - peg type (code)
     - buy reference
     - sell reference
   * - primary (0)
     - bid
     - ask
   * - midpoint (1)
     - floor((bid + ask) / 2)
     - ceil((bid + ask) / 2)
   * - market (2)
     - ask
     - bid

The midpoint sum is formed in 33 bits.
The price before the limit is ``p = reference + sext(offset)`` in signed
arithmetic, saturated to the range 0 to 2^32 - 1.
A buy is priced at ``min(p, limit)`` and a sell at ``max(p, limit)``.
A live record is moved when its instrument equals the reference's
instrument and its price under the old reference differs from its price
under the new one.
The requeue carries the price under the new reference.
Prices and limits are unsigned 32-bit ticks and offsets signed 16-bit
ticks.
Every old and new price of a moved order lies inside its scan's hazard
band.
A price is either the reference plus the offset, saturated, or the limit,
and when the limit applies to only one of the two prices it lies between
the two unclamped ones.
When it applies to both, the prices are equal and the order has not moved.


Record and message formats
==========================

Record
------

A record has 126 data bits and two parity bits.

.. list-table::
   :header-rows: 1

   * - data bits
     - field
     - meaning
   * - [31:0]
     - handle
     - order handle of the match engine
   * - [63:32]
     - sequence
     - ring order, serial-number compared
   * - [95:64]
     - limit
     - unsigned ticks
   * - [111:96]
     - offset
     - signed ticks
   * - [119:112]
     - instrument
     -
   * - [121:120]
     - peg
     - 0 primary, 1 midpoint, 2 market, 3 illegal
   * - [122]
     - side
     - 0 buy, 1 sell
   * - [125:123]
     - reserved
     - must be 0

The record image ``rec[127:0]`` is stored as two bank words at the slot
address, ``rec[63:0]`` in bank 0 (macro 0 of the lane) and ``rec[127:64]``
in bank 1 (macro 1).

.. list-table::
   :header-rows: 1

   * - image bits
     - contents
   * - rec[62:0]
     - data[62:0]
   * - rec[63]
     - parity of bank 0
   * - rec[126:64]
     - data[125:63]
   * - rec[127]
     - parity of bank 1

Parity is even: each 64-bit bank word holds an even number of ones.
Note that sequence bit 31 (data[63]) lies in bank 1.

Reference
---------

.. list-table::
   :header-rows: 1

   * - ref_data bits
     - field
   * - [159:136]
     - tag
   * - [135:128]
     - instrument
   * - [127:96]
     - old bid
   * - [95:64]
     - old ask
   * - [63:32]
     - new bid
   * - [31:0]
     - new ask

The tag stays in the top and is reported in ``LAST_TAG`` when the scan
completes.
The scan start carries ``ref_data[135:0]`` to the partitions.

Requeue message
---------------

.. list-table::
   :header-rows: 1

   * - rq_data bits
     - field
   * - [95:64]
     - handle
   * - [63:32]
     - stamp
   * - [31:0]
     - new price

Hazard query and answer
-----------------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - hz_data[47:40]
     - query id
   * - hz_data[39:32]
     - instrument
   * - hz_data[31:0]
     - price
   * - hz_ans_data[9*s + 7 : 9*s]
     - query id answered on slot s
   * - hz_ans_data[9*s + 8]
     - held, 1 if the query was held before this answer

Slot s carries an answer when ``hz_ans_valid[s]`` is high.

Partition links
---------------

The downlink carries ``dn_op`` (0 INSERT, 1 CANCEL, 2 MOVE, 3 SCAN),
``dn_lane`` and ``dn_data[135:0]``.
For INSERT, CANCEL and MOVE, ``dn_data[127:0]`` is the op's payload and
``dn_data[135:128]`` is 0.
For SCAN, ``dn_data`` is ``ref_data[135:0]``.

An uplink item is an order (``up_kind`` 0) or an end marker
(``up_kind`` 1).
An order carries its ring sequence on ``up_seq``, its handle on
``up_handle`` and its new price on ``up_price``.
An end marker carries on ``up_price[15:0]`` the largest lane pass length
over the lanes merged into it, and on ``up_price[31]`` a 1 if any of those
lanes deferred records in its pass (see Pass length).
Its other bits are 0.
Inside the merge trees the same contents travel as ``pre_pkg::item_t``
(marker, seq, handle, price) with a ``pre_pkg::bound_t`` (known, seq).

Error reports use ``up_error_data[23:0]``:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [23]
     - kind, 0 op rejected, 1 parity failure
   * - [22:19]
     - count of events in this report, 1 to 15
   * - [18:15]
     - reject code, or for a parity failure {2'b00, bank mask}
   * - [14:13]
     - op
   * - [12:10]
     - lane
   * - [9:8]
     - 0
   * - [7:0]
     - slot

A partition sends at most one report a cycle and the top takes every
report.
A lane that has more events than it can report keeps a saturating count
of them and reports it later.
The details of a report are those of the oldest unreported event of that
kind in that lane.

The order op formats on ``ord_data`` are given in the interface document.


Lanes
=====

State and slot rule
-------------------

A lane's state is its tail (8 bits), a wrapped flag and 256 live bits.
A core reset sets the tail and the wrapped flag to 0 and every live bit to
0, and leaves the macros as they are.
An INSERT takes the tail slot and a MOVE names its destination slot.
A write to the tail slot advances the tail, and the flag is set when the
tail wraps from 255 to 0.
The exact slot rule, with the checks of each op and its effect on the tail
and live bits, is in the interface document's section Lane slot rule,
which the match engine mirrors.
A MOVE copies the record from the source slot with the sequence that the
MOVE carries and fresh parity, except that a bank word that failed parity
on the read is written with its parity bit inverted from fresh even
parity, so that the copy still fails.
That failure is reported as a parity failure of the source slot.

Queue and held op
-----------------

Each lane has a queue of up to four INSERT or MOVE ops and the scan start,
in arrival order.
Ops are written only outside a pass, one at a time and in order.
An INSERT takes two cycles to write and a MOVE four (read, wait, copy),
so back-to-back MOVEs to one lane are taken one every four cycles once
its queue is full.
A scan start starts the pass when it reaches the head of the queue.
Rejections of INSERT and MOVE (codes 7 to 9) are decided when the op
enters the queue, against the lane's projected state after every earlier
op of the lane, cancels included, so the outcome of an op sequence depends
only on its order.
A CANCEL is not queued.
It applies at once, tracing back through the lane's queued ops to the slot
where the order is now.

``part_downlink`` takes each transfer into a two-entry input skid and has
one held-op register in each partition.
An INSERT or MOVE for a lane whose queue is full waits in the held-op
register, and ``dn_ready`` stays high for other traffic.
A second such op, any op for the held op's lane (CANCEL included) and any
scan start wait behind the held op at the head of the skid.
One more transfer is then taken into the skid's second entry, and
``dn_ready`` is low from the next cycle until the head moves on.
A CANCEL therefore never overtakes the op that fills its slot, and a scan
start never overtakes an op accepted before its reference.
Cancels and scan starts pass held ops only for other lanes, and ops of
one lane always keep their order.

Read pass
---------

The pass reads in ring order from the oldest written slot: slots 0 to
``tail - 1`` when the ring has not wrapped, else all 256 slots from
``tail`` round to ``tail - 1``.
It ends after the last slot in that order that was live at pass start.
Cancels can only clear live bits during a pass, so that bound is computed
in the first cycles of the pass.
An empty ring sends its end marker without reading.
A read takes one cycle from registered address to registered data.
The main pass issues one read a cycle from its first read to its last and
never waits for a place in the lane's output FIFO (``LANE_FIFO_DEPTH``,
six entries): a read that finds no place defers its moved order (see
Deferred records).

Each slot read gives, at the exit of the pricing pipeline, a watermark
update and, for a moved order, an entry in the output FIFO.
A slot with bad parity in either bank does not advance the watermark,
because its sequence may be wrong.
A live record with bad parity is also skipped and reported with its bank
mask and slot, while a dead slot is never reported.
A cancel that reaches the lane in cycle k drops a record of that slot
that would enter the output FIFO after cycle k.
A record that enters the output FIFO at the end of cycle k or earlier is
requeued.
For a deferred record these rules apply to its second read, which is the
read whose exit enters the FIFO.

A CANCEL accepted on ``ord_`` in cycle t that waits behind no held op and
no queued reference is offered on ``dn_valid`` in cycle t + 4, is taken by
the partition in that cycle, and reaches its lane
``PART_DOWNLINK_CYCLES`` later, where it clears the live bit in the cycle
it arrives.
A pass that reads the slot after that cycle, in its main pass or in its
deferred phase, does not requeue the order.
A CANCEL accepted after a reference makes its order optional in that
reference's scan.
The scan may requeue the order or not (the match engine discards such a
requeue), and a parity failure of its record in that scan may or may not
be counted.

A read issued in cycle c leaves the pricing pipeline in cycle c + 5,
through the address register, the macro, the data register and the two
stages of ``lane_price`` (sum, then saturate and clamp).
The pricing pipeline proper is the last three of these.
A read reserves a place in the output FIFO when it is issued and returns
it if the slot leaves nothing.
A place that the merge frees in the same cycle counts as free.
A read issued in a cycle with no free place takes none, and the pass then
defers.

When the scan start reaches a lane with an empty queue in cycle s, the
lane computes the pass bound in cycles s + 1 and s + 2 and issues its first
read in cycle s + 3.
It issues an end token in the cycle after the last read, or in cycle
s + 3 for an empty ring.
The token takes no place and the same five cycles, and the main pass ends
when it leaves the pipeline.
If the pass has not started deferring and a place is free in that cycle,
the end marker enters the output FIFO in the same cycle.
Otherwise a deferring pass first runs its deferred phase (see Deferred
records), and the end marker enters the FIFO in the first cycle after the
last record of the pass in which a place is free.
A pass of n slots therefore has a pass length of n + 8 cycles.
Each queued INSERT or MOVE ahead of the scan start adds its write time.

Deferred records
----------------

Once MOVEs have separated the lanes' sequence ranges, a lane whose
sequences lie above another lane's cannot pass its moved orders through
the merge until that lane's watermark or end marker passes them.
Waiting for FIFO places would then stall its pass with the requeue port
idle (design review case S5), so the lane never waits and defers those
orders instead.

The first read of the main pass that finds no free place in the output
FIFO is issued without one, and the pass starts deferring.
Every later read of the main pass is issued without a place too.
A moved order among those reads sets the deferred bit of its ring position
instead of entering the FIFO.
Reads issued earlier keep their places and enter the FIFO as usual, so
everything that the lane sends in its main pass lies before the first
deferred record in ring order.

When the end token of a deferring pass leaves the pipeline, the deferred
phase reads the deferred slots again in ring order.
Each read of the phase reserves its place at issue, as the reads of the
main pass do before deferring starts.
A record is sent when its second read finds it live, of the scan's
instrument, with good parity in both banks and moved.
It is priced with the scan's reference, which the partition holds until
the scan completes, so the price is that of its first read.
A cancel drops a deferred record by the rules of Read pass, applied to its
second read.
A live record that fails parity on its second read is reported and
skipped as in the main pass.
A record whose first read fails parity is never deferred, so each failure
is reported once.

The deferred bits are indexed by ring position, the slot less the pass's
first slot, modulo 256, so that ascending positions are ring order also
across the wrap from slot 255 to slot 0 of a wrapped ring.
The 256 bits form 16 groups of 16, and a 16-bit group register marks every
group that holds a deferred bit.
The walk takes the lowest marked group into a word register and clears its
mark.
In every cycle in which one of its two found places is free, it moves the
lowest bit of the word into a found place, and in the cycle in which it
takes the last bit of the word it takes the next marked group, so that a
group boundary costs no cycle.
A read is issued from the older found place.
The phase issues its first read three cycles after the end token leaves
and then one read a cycle while deferred slots and FIFO places remain.
The walk depends on the lane's registers alone, and the FIFO's pop in the
same cycle only chooses between the two found places.

The deferred bits are plain flops with a synchronous clear behind a clock
gate of their own (see Clocking).
They are set one cycle after their record leaves the pipeline and are all
cleared in the cycle in which the walk ends, and by a core reset.

The phase is part of the pass.
INSERT and MOVE writes wait for the end marker, and CANCELs apply at once
during the phase as during the main pass.

Watermark
---------

The lane's watermark is the sequence of the last slot that left the
pricing pipeline in this pass with good parity, with a valid bit that is 0
from pass start until the first such slot leaves.
In a deferring pass the watermark takes the sequence of the first deferred
record and then follows only the second reads of the deferred phase, every
one with good parity, live or dead.
Every item that the lane sends later in the pass has a sequence at or
above the watermark.
When the lane's output FIFO is empty, its link shows the watermark as its
bound.

Pass length
-----------

Each lane counts the cycles from the arrival of the scan start in its queue
to the cycle in which its end token leaves the pricing pipeline.
The count (16 bits, saturating) and a deferral flag, set if the lane
issued a read without a place in its main pass, travel on the end marker.
Queued writes ahead of the scan start are therefore part of the pass
length.
The deferred phase and a wait of the end marker for a FIFO place are not.


Merge
=====

Sequence compare
----------------

Sequences compare in serial-number arithmetic: ``a`` is before ``b`` when
``a - b``, taken as a signed 32-bit number, is negative
(``pre_pkg::seq_before``).
The compare is only meaningful while the two values differ by less than
2^31, so every sequence in a written slot must lie within 2^31 - 1 of the
match engine's counter.

Node
----

``merge_node`` serves both levels.
Each input has a FIFO (``FIFO_DEPTH``) with a head register, and the
output is a register.
The depth is two in the partitions, whose lanes hold six-entry output
FIFOs ahead of the nodes, four at the top's first level, and two at the
top's upper levels, which sit behind two-place register slices.
A link carries valid, ready, an item and a bound.
The bound is meaningful only while the link presents no item.
When known, it states that every item that the link transfers before its
next end marker has a sequence at or above the bound.

The key of an input is taken as follows:

* head present and an end marker: +infinity,
* head present and an order: the head's sequence,
* no head and bound known: the bound,
* no head and bound unknown: unknown.

The order head of input A is popped when the key of B is +infinity, or a
value with ``head(A).seq`` at or before it.
The rule for B is symmetric, and a tie goes to A.
Nothing is popped against an unknown key.
When both heads are end markers, one combined marker is emitted (count the
larger of the two, deferral flag the OR) and both pop.
One item is popped a cycle.
The compare, select and pop close in one cycle, which is the loop that
the requirements fix.

While the output register is empty, the output bound is the registered
minimum of the two keys, with +infinity and unknown both sent as not
known.
Register slices between nodes carry the bound in the same register as the
item.

Trees
-----

In a partition, node i merges links 2i + 1 and 2i + 2, and link 0 is the
root into ``part_uplink``.
The lanes are the leaves in lane order, so lower lanes win sequence ties.
At four lanes, node 1 merges lanes 0 and 1, node 2 merges lanes 2 and 3,
and node 0 merges the outputs of the two and feeds ``part_uplink``.
In the top, the first level merges the north and south partitions of each
column, the second level merges column pairs, and the root sits at the
east end beside the requeue unit and the hazard table.
Register slices on the long spine runs carry item and bound together.


Hazard table
============

The table has eight entries, one for each accepted reference whose scan has
not completed, queued references included.
The reference port is not ready while all eight are in use.
An entry holds the instrument, ``lo``, the lowest of the four prices, and
``hi``, the highest.

A query for instrument ``q`` at price ``p`` is held by an entry when the
instruments are equal and ``p + W >= lo`` and ``p - W <= hi``, computed in
34-bit signed arithmetic.
``W`` is the live value of ``OFFSET_BOUND``, the largest offset magnitude
of an INSERT that passed the top's checks since the last core reset.
Each skid slot of the intake keeps the value that the intake's copy of
``MAX_OFFSET`` held when its op was accepted (see Registers), so an
INSERT's offset check (code 6) is decided once, in the cycle after its
acceptance.
An INSERT that passes the top's checks raises ``W``, if larger, at the end
of that cycle, however long it then waits in the intake, and a query reads
``W`` in the cycle after its acceptance.
A query accepted in any cycle after an INSERT's acceptance is therefore
judged with a ``W`` that counts that INSERT.
``W`` never narrows, neither by a lower ``MAX_OFFSET`` nor by a cfg reset.

Cycle rules, for a query accepted in cycle t:

* A reference accepted in cycle t holds queries accepted in cycle t + 1 or
  later. A query accepted in the same cycle as a reference is not held by
  it.
* A query that no entry holds is answered on slot 0 with held 0 in cycle
  t + 3.
* The held test is made in cycle t + 2 against the entries that have not
  retired, and a held query is stored in that cycle with the mask of
  entries that hold it. A query therefore counts as held when a holding
  entry's scan still has requeues to send in cycle t + 3. A query whose
  holding scans all send their last requeue between its acceptance and
  cycle t + 3 may be answered either way.
* The store has four places, and the query port is not ready when the
  held and in-flight queries would exceed four. A query is in flight in
  the two cycles after its acceptance. A released query counts as held up
  to and including the cycle of its slot 1 answer.
* When an entry retires in cycle r, its bit is cleared in every mask. A
  query whose mask becomes empty is released and answered on slot 1 with
  held 1, the oldest in cycle r + 1 and the others one a cycle after it,
  so each is answered by cycle r + 4.

An entry retires in the cycle in which the requeue unit consumes its
scan's end marker, which is after the last moved order of that scan was
accepted on the requeue port.
When the end marker waits behind that requeue, the entry retires at most
2 cycles after the requeue is accepted.


Scan sequencing and figures
===========================

References wait in the scan queue, in acceptance order, as their hazard
entries.
A scan start leaves the queue only when the previous scan's end marker
has been consumed by the requeue unit.
The broadcast carries ops to one partition and scan starts to all eight.
A scan start takes priority over ops in the cycle it leaves the queue.
An op accepted in the same cycle as a reference is ahead of that
reference's scan start, and the scan start leaves the queue only after
every such op has been sent.
An op accepted after a reference that is still queued waits in the intake
until that reference's scan start has been sent.
While a reference waits behind a running scan, the order path therefore
takes three more ops (the intake's skid and its check register) and then
holds ``ord_ready`` low until the running scan completes.
Cancels wait there too, so an order cancelled in that window can still be
requeued by the running scan and by the queued one.
This stall of the order path is a known cost of keeping every op behind
the scan starts of the references accepted before it.

The top measures each scan.

.. list-table::
   :header-rows: 1

   * - figure
     - interval
   * - ``SCAN_CYCLES``
     - largest lane pass length of the scan plus ``BROADCAST_CYCLES``, with
       the deferral flag
   * - ``SCAN_WAIT``
     - from acceptance of the reference to its scan start leaving the queue
   * - ``SCAN_DRAIN``
     - from the root's end marker to its consumption by the requeue unit

``BROADCAST_CYCLES`` is 5.
A scan start that leaves the queue in cycle t is in the intake's output
register in cycle t + 1 and the column's broadcast register in cycle
t + 2 (``TOP_DOWNLINK_CYCLES`` is 2).
In the partition it passes the head of the input skid, the dispatch
register and the lane register, and it reaches the lane queues in cycle
t + 5 (``PART_DOWNLINK_CYCLES`` is 3).
Every op takes the same path.
While an INSERT or MOVE waits in the dispatch register, its lane looks up
the live bits of its slots, so that the rejection decode in the next cycle
needs no 256-way select.
The workload run prints ``FIGURE scan_cycles N``, the largest
``SCAN_CYCLES`` over every scan of the run.


Registers
=========

The registers sit on AXI4-Lite in ``cfg_regs`` on ``cfg_clk``.
The interface document gives the full table with addresses, access,
reset values and fields.

.. list-table::
   :header-rows: 1

   * - group
     - registers
   * - identity and configuration
     - ``ID``, ``MAX_OFFSET`` (cfg domain)
   * - requeue stamp and band
     - ``NEXT_STAMP``, ``OFFSET_BOUND`` (core domain)
   * - state and progress
     - ``STATUS``, ``LAST_TAG``, ``SCAN_COUNT``, ``REQUEUE_COUNT``
   * - errors
     - ``REJECT_COUNT``, ``REJECT_INFO``, ``PARITY_COUNT``, ``PARITY_INFO``
   * - scan figures
     - ``SCAN_CYCLES``, ``SCAN_WAIT``, ``SCAN_DRAIN``

Core registers are read directly, because the clocks are synchronous.
A write to a core register is passed to the core as a toggled request with
address and data and acknowledged, and the write response follows the
acknowledge.
The intake reads ``MAX_OFFSET`` through a ``core_clk`` register of its
own that loads it every cycle, so that the path from the register in
``cfg_regs``, at the spine's center, ends at a register beside the
intake and not in its record checks, where it had missed setup at SS by
up to 52.0 ps (run top-f-closeA-c).
``MAX_OFFSET`` changes at the ``cfg_clk`` edge that raises
``axi_bvalid``, the copy follows at the next ``core_clk`` edge, and an op
accepted in the second ``core_clk`` cycle after the change or later
takes the new value into its skid slot.
The response completes at the earliest at the next ``cfg_clk`` edge,
which ends that second cycle, so the rule for a write of ``MAX_OFFSET``
and ops in flight in the interface document holds.


Resets
======

Behaviour
---------

``core_rst_n`` and ``cfg_rst_n`` are asynchronous active-low inputs.
Each goes into a ``reset_sync`` of its own domain, two plain D flops
without asynchronous pins, whose output asserts within two cycles of the
input and releases two cycles after it.
The first flop feeds only the second, and the logic and the port
handshakes both take the second flop's output (``core_sync_n`` and
``core_port_n`` are one net, as are ``cfg_sync_n`` and ``cfg_port_n``), so
a port opens and closes at the same edge as the logic behind it.
A port's ready also waits for its registered open state, which the main
reset holds low.
Everything else resets synchronously.
The core reset reaches each partition as the partition's synchronous
``core_rst_n`` from a top register at each column, whose release waits for
one more top stage, and is registered once more inside the partition
before its fanout.
Each reset is ORed into every clock-gate enable of its domain, and every
enable register resets to open, so a reset reaches every flop behind a
gate that was closed.

A core reset alone empties every ring (tails, wrapped flags and live bits),
every lane queue and every lane's deferred bits, the held-op registers, the
scan queue and the scan in flight, every hazard entry and held query, and
the merge trees.
It sets ``NEXT_STAMP``, ``OFFSET_BOUND`` and the core's counts and
information registers to their reset values.
It leaves ``MAX_OFFSET`` and the macros' contents alone.

A cfg reset alone returns ``MAX_OFFSET`` to its default and empties the
AXI4-Lite slave, while the core runs on.
The core registers keep their values.
A core-register write that the core has not yet applied when the cfg
reset arrives is dropped, because the core's acknowledge copy follows the
request while either domain is in reset.

No port is ready while the logic behind it is in reset.
The port behaviour of each reset, in mid-transfer and in the first cycle
after it, is given in the interface document.

Minimum length
--------------

A minimum counts the rising edges of the reset's own clock from the edge
that first samples the asserted input to the edge that clears the last
register the reset must clear, and the input must still be asserted at
that edge.
Every stage on the path delays the release as much as the assertion, so a
unit behind the synchronizer stays in reset at least as long as the input
is sampled low.
The top, two stages behind the input, therefore leaves reset at least two
edges after the last partition register is cleared, and never takes a
partition output that still holds state from before the reset.

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - stages counted
     - minimum
     - order rule
   * - ``core_rst_n``
     - ``core_clk``
     - synchronizer 2, top registers and ``part_rst_n`` 1, partition reset
       register 1, partition registers 1, record macro ports 1, deferred
       lane state 1
     - 7 cycles
     - at power-up, released at least one ``cfg_clk`` cycle after
       ``cfg_rst_n`` is asserted
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - synchronizer 2, ``cfg_regs`` 1, the core's acknowledge copy 1
     - 4 cycles
     - none
   * - both
     - each its own
     - as for each alone
     - 7 and 4 cycles
     - as for ``core_rst_n``
   * - ``pre_part`` ``core_rst_n``
     - ``core_clk``
     - partition reset register 1, partition registers 1, record macro
       ports 1, deferred lane state 1
     - 4 cycles
     - none

The edges of ``core_rst_n``, counted from the input's assertion just after
an edge, are these:

.. list-table::
   :header-rows: 1

   * - edge
     - stage cleared
   * - 1
     - first flop of ``reset_sync``
   * - 2
     - ``core_sync_n`` and ``core_port_n``, so the port readies and valids
       are low from cycle 3
   * - 3
     - every top register, those behind clock gates included, and
       ``part_rst_n`` (``part_reset_early`` delays only its release)
   * - 4
     - the partition's reset register
   * - 5
     - every partition register behind the root and lane gates: the
       downlink's input skid, dispatch and lane registers, the lanes'
       look-ahead registers, queues, ring state, pass and write engines,
       read pipeline tokens and macro port registers, output buffers and
       error events, the merge nodes, the uplink and the settle count
   * - 6
     - the record macros sample ``ce`` low, so no access is left in a
       macro, and the data register no longer loads
   * - 7
     - allowance for per-lane state that a synchronous clear reaches one
       register behind the lane's reset

The edges of ``cfg_rst_n`` are counted the same way in ``cfg_clk``
cycles.
Edge 1 takes the first flop, edge 2 lowers ``cfg_sync_n`` and
``cfg_port_n`` (AXI4-Lite readies and valids low from cycle 3), and edge 3
clears ``cfg_regs``, the write request toggle included, and returns
``MAX_OFFSET`` to its default.
The core's acknowledge copy follows the cleared request at the
``core_clk`` edge between cfg edges 3 and 4, while the core must still see
``cfg_sync_n`` low, so the count ends at edge 4.
Were the synchronized cfg reset already released then, the core would
find request and acknowledge apart and apply the last core-register
write again.

Every clock gate's enable is ORed with the inverted reset of its domain,
and its latch is open while the clock is low.
A gate that was closed therefore opens in the low phase after the reset
falls, a lane gate below a closed root gate in the same phase, and the
gated registers are cleared at the same edge as the free-running ones.
The gates cost no edge.
The downlink's input skid, dispatch register and lane register reset
their valid bits at edge 5 with the rest of the partition, so they add no
edge either.
The earlier minimum of 16 ``core_clk`` cycles added the read pipeline and
the link handshake registers as if each were flushed in turn, and the
second top stage and the gate latches to the assertion path.
Every valid bit and pipeline token has a synchronous reset, so they all
clear at one edge.

The last row of the core count holds one edge more than the RTL needs
today.
It covers per-lane state that is cleared synchronously one register behind
the lane's reset, such as the flops of a deferred read phase, and the
macro access that such state issues, without a new minimum.

The power-up order rule follows from the AXI4-Lite slave's start state,
which can hold a core-register write with address and data taken.
The core applies a write only while neither domain is in reset, so the
core's synchronized reset must not release before the cfg reset has
reached the core, which takes one ``cfg_clk`` cycle more than the core's
own synchronizer.
Once both domains have been reset, either reset may come alone and in any
order.

The testbench's reset tests pass at the minimum lengths and at every
shorter core reset down to 3 cycles and every shorter cfg reset down to 2
cycles (runs/reset_lengths.rst).
A core reset of 2 cycles releases the top before the partitions' outputs
are cleared, and the top takes their old requeues and error reports.
A cfg reset of 1 cycle lets the last core-register write apply again.
The margins are therefore 4 ``core_clk`` cycles, one of them the allowance
for deferred lane state, and 2 ``cfg_clk`` cycles.

After the synchronized core reset releases, the top counts eight cycles
before it raises its ready outputs, which covers the partitions' three
cycles of lag and their gate and pipeline start.


Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - domain
   * - ``core_clk``
     - 714 ps
     - port
     - everything but the AXI4-Lite slave
   * - ``cfg_clk``
     - 1428 ps
     - port, same source, rising edges aligned
     - ``cfg_regs``

The two clocks are timed together, with an uncertainty of 21 ps for setup
and 8 ps for hold.
There are no asynchronous clock crossings and no synchronizers between
them.
The AXI4-Lite ports are timed against ``cfg_clk`` at the boundary.

The modes are ``func`` and ``shift``.
In ``shift`` both clocks run at 10 ns (100 MHz) and ``scan_en`` is held at
1.
Scan flops replace every flop but the reset synchronizers, in chains of at
most 400 flops that never mix clocks.
``scan_en`` drives the test enable of every clock gate.
Each partition has 34 chains (``PART_CHAINS``), so that its 12,893 flops
in the synthesis of commit 724b899 give at most 380 a chain.
At 32 chains the deferred bits would have taken the longest chain past
400 flops.
The top has 40 chains of its own (``TOP_CHAINS``), the longest of 349
flops.
Chains 0 to 38 hold its ``core_clk`` flops, and chain 39 holds its 152
``cfg_clk`` flops.
The interface document gives the scan ports.

In ``func`` the setup of paths from the top's ``scan_in`` ports is not
timed, and their hold is.
With ``scan_en`` at 0 no mission register takes their data: they reach
only the SI pins of scan flops and the partitions' ``scan_in`` pins behind
AND gates that ``scan_en`` opens, which ``make scan-port-paths`` shows on
the routed netlist.
The chains are timed in ``shift``.


Floorplan
=========

Partition
---------

The partition is a rectangle with every port on its spine edge, which is
the south edge in its own frame.
Each lane has an equal share of the core width.
Lanes 0 and 1 pair mirror-wise around one shared logic strip, and lanes 2
and 3 around a second.
Each lane's two ``fakeram_256x64`` macros (16.72 x 42 um, pins on the left
edge on M4) are stacked from the north edge of the core, mirrored where
needed so that the pin edge faces the lane's strip.
The band along the spine edge holds ``part_downlink``, the merge nodes and
``part_uplink``, with the lanes in order along it.

The outline is derived from the standard-cell area ``A`` with scan flops.
The core holds ``A / 0.62`` beside the four macro stacks and their
halos, and it is 15 um wider than high, so that the top comes out 2:1 with
a 40 um spine.
The plan's estimate of about 123 x 116 um assumed ``A`` near 4,300 um2
at four lanes.
Synthesis gave a larger area.
The outline below is derived from the partition's synthesis at four lanes,
by ``flow/scripts/part_outline.tcl`` from ``A`` and the lane count.

.. list-table::
   :header-rows: 1

   * - item
     - area or size
   * - ``A``, the synthesized cells and 0.0803 um2 for each of the 12,345
       flops that scan replacement enlarges
     - 7,271.8 + 991.3 = 8,263 um2
   * - ``A / 0.62``
     - about 13,327 um2
   * - four stacks of two macros (16.72 x 84 um), each with a 4 um halo
       on its pin edge and its south edge
     - 4 x 20.72 x 88 = 7,293 um2
   * - core needed
     - about 20,621 um2
   * - core, height in whole 0.27 um rows and width 15 um more in whole
       0.054 um sites
     - 151.362 x 136.35 um
   * - free area, the core less the macro stacks and their halos
     - 13,345 um2
   * - utilization at the start of placement
     - 61.9%
   * - width, four macro columns and four strips of 21.12 um
     - 4 x 16.72 + 4 x 21.12 = 151.36 um
   * - height, a macro stack, its halo and a band of 48.35 um
     - 84 + 4 + 48.35 = 136.35 um
   * - die, core inset 2.16 um on every side
     - 155.682 x 140.67 um

The two banks of a stack stand 1.008 um apart, because pins near a shared
edge left spacing faults against the other bank's obstruction when they
abutted.
The derivation counts a stack as its two macros alone, so that gap is
taken from the band and the free area.
Utilization is the standard-cell area over the core area less the macro
stacks and their halos.
The outline is fixed at RTL freeze, and it was set again at four lanes.

The deferred read phase, an RTL change after the freeze, added 548 flops
and 4,167 cells a partition inside this outline, and the start
utilization rose to 66.5% (build of ``4299ceb``).
The outline stays, and the rows' halo around the macro stacks was
narrowed from 4 to 2 um instead.
The halo keeps rows, and so cells, off a band along each macro edge;
at 2 um that band along the pin edge still spans about 55 M3 tracks
for the wires that leave the macros' M4 pins.
The free area grows from 13,183 to about 14,050 um2, and the start
utilization falls to 62.5% (run part-f-margin, ``make utilization``).
The derivation above keeps the 4 um of the freeze, so it reads the
outline that was frozen, not the area that the placer now has.

Top
---

The die is a 2:1 rectangle of 662.58 x 331.29 um.
The partitions stand in two rows of four.
The north row is placed as drawn (R0) and the south row is mirrored about
the x axis, so that every partition's port edge faces the central spine of
40.5 um.
The width is four partitions and five channels of 7.97 um, and the height
two partitions, the spine and two edge channels of 4.725 um.
Channels are at most 10 um wide and carry routes only, with no rows,
because rows that short get no well taps.
The spine was first drawn 24.3 um high, where its cells stood at about 70%
and its horizontal buses overflowed global routing along its whole length.
At 40.5 um it routes clean, and the wider partition outline above keeps
the die 2:1.
Each partition is covered by routing obstructions on M1 to M6 but for a
0.3 um strip along its pin edge, because its abstract leaves gaps there
into which the top's straps and wires would reach.
The top's cells sit in the spine, each column's broadcast registers and
first merge level at that column and the second merge level between column
pairs.
The placer puts the intake, the hazard table and the root merge near the
spine's middle by their connections.
The requeue unit is held to the east end of the spine by a placement
region 60 um wide, because both its sides are port budgets on the east
edge.
Left free, it stood 275 um from its ports and ``rq_ready`` missed its
budget.
The reference and order ports enter on the west edge, the requeue and
hazard ports on the east edge, the AXI4-Lite ports through the central
north channel to ``cfg_regs`` at the spine center, and clocks, resets and
scan on the south edge.


Power
=====

Partitions use M1 and M2 rails, M5 and M6 straps over the macros, and M7
straps as their supply pins, with signals on M1 to M6.
The top uses the same lower grid in the spine, signals on M1 to M7, and an
M8 and M9 mesh over the die, denser than the platform's, that lands on the
partitions' M7 pins.
The engine is fed from the chip's bumps above it at a 50 um pitch for each
rail, modeled as 16 um landing areas, about fifty a rail over the die.

The static IR-drop limit of 3% is split into 0.5% in the partition and
2.5% in the top, because the drops of the two levels add.
Each macro counts exactly 3 mW in the power and IR runs.
Sign-off adds its macro power figure to the power that the macro's Liberty
view states, and that view alone gives about 3.8 mW at 714 ps, so the flow
hands sign-off a run-time copy of the view without its power tables and
sets the macro figure to 3.0 mW.
The macro views are typical only, so every power and timing figure that
rests on them is an estimate.


Clocking
========

``core_clk`` enters at the south center and is driven from the spine
center along a balanced trunk to each column's partition clock pins and
to the top's leaf clusters.
The trunk has one driver at the spine center, one between each pair of
columns and one at each column, and every sink of the port net joins the
column nearest to it.
The tree builder then builds each column's tree below its driver, holding
skew to 30 ps, and balances the partitions' clock pins against the top's
registers with the partitions' own insertion delay from their timing
views.
The top's ``core_clk`` registers are clocked 547.5 ps after the port at
the slow corner on average, and the partitions' flops 538.9 ps after it
(``make skew``, runs part-f-closeA and top-f-closeA-d), so the two means
lie 8.6 ps apart, within the 30 ps that the trunk is to hold.
On the tree builder's partition tree they had lain 87.1 ps apart (build
of ``4299ceb``).

``cfg_clk`` meets ``core_clk`` at ``cfg_regs`` and ``core_regs``.
After the tree is built, buffers are added at the ``cfg_clk`` root until
the mean arrival at its registers is within 15 ps of that at the top's
own ``core_clk`` registers, because the shorter ``cfg_clk`` tree would
otherwise arrive about 400 ps early and take that from every path between
the clocks.
The two means are read there with the clock wires on M5, where the trunk
mostly runs.
The platform's estimate of clock wires is about 2.7 times as resistive,
and it read the long ``core_clk`` trunk late but the short chain at the
``cfg_clk`` port hardly at all, so that ``cfg_clk`` came out 20 to 51 ps
after ``core_clk`` once routed (runs top-e and top-f-tree4-g) and took
that from the paths from ``cfg_regs`` into ``core_regs``.

Inside a partition a root clock gate at the clock pin closes the whole
partition when it is idle.
The partition's tree is built level by level before the tree step
(``flow/scripts/part_clock.tcl``), which then adds nothing: below the
root gate a trunk of ``BUFx16f`` buffers, branch gates (copies of the
lane, merge and group gates, of the ``ICG...DC`` sizes) over four to
eight leaf gates each within 80 um, and leaf gates over four to eight
registers each within 20 um, each gate at the center of its loads and
sized so that the levels' arrivals meet at SS and FF.
Every register therefore sits behind the same number of stages.
The root gate, its enable register and the reset register are placed at
the clock pin before the tree is built.
Its enable is registered beside it from ``dn_wake`` and the partition's own
activity, and ``dn_wake`` rises at least two cycles before the first
downlink transfer so that the enable arrives in time.
Each lane gate is placed at the center of the registers and gates that it
clocks.
Lane, merge and pipeline-group gates sit below the root gate.
Each lane's 256 deferred bits sit behind a gate of their own below the lane
gate, whose enable is high only in the cycles that set or clear them and
while the core is in reset.
Once reset has been released, a gate below the root gate has its enable
low in every cycle in which the root gate's enable is low, because the
logic behind it is idle then.
The first edge after the root gate opens therefore clocks only the lanes
and groups that have work.

The top's merge tree has a single enable, registered from scan activity,
the uplinks' valid signals and a short settle count after them.
Each column and each pair of columns has its own node gate and slice gate
on that enable, placed beside the logic it clocks, so that once reset has
been released every merge gate of the top opens and closes in the same
cycle.
At least 90% of flops at each level are behind a clock gate.
Registers that load straight from input ports keep an enable multiplexer
instead of a clock gate, because a gate's enable must settle before the
gate's early clock: the downlink's input skid in the partition, the
order, reference and query registers of the top, which run on the free
clock and load the port while they are empty, and the requeue unit's
output, stamp and count registers, which load on ``rq_ready``.
The hazard table's places and answer identifiers keep their multiplexers
for the same reason: they load on a release, which follows a scan's
retirement in the requeue unit at the east end of the spine, and
through their gates' early enables those paths missed setup by up to
55.4 ps (run top-f-tree4-g).

The record macros are clocked ahead of their lane's registers.
The offset is the lead of the macro's clock on the mean arrival at its
lane's flops at SS.
It is derived from the three kinds of path at the macro, whose view
(``fakeram_256x64``) gives 218 ps from clock to read data and 50 ps of
setup and of hold on every input, with the derate of 10% that a typical
view takes.

.. list-table::
   :header-rows: 1

   * - path
     - requirement
     - bound on the offset
   * - read, macro to the lane's ``d_image`` register
     - 240 ps to the read data, about 15 ps of wire, the register's setup
       and 21 ps of uncertainty within 714 ps
     - none, since the read path keeps more than 400 ps of slack
   * - input setup, lane register to ``addr_in``, ``we_in``, ``ce_in``
       and ``wd_in``
     - 50 ps of setup and 21 ps of uncertainty before the early macro clock
     - at most the worst input path's setup slack at SS with the macro
       clocked with its lane, 45.7 to 52.3 ps on the routed partitions
       measured for it
   * - input hold at FF
     - 50 ps of hold and 8 ps of uncertainty after the macro clock
     - none, since hold buffers cover what the lead does not

Every picosecond of offset moves a picosecond from the input paths' setup
to the read path, which does not need it, and to the inputs' hold.
The offset is therefore set as large as the input setup allows once the
10 ps to which each macro is placed is taken off the smaller bound, so it
is 35 ps, and every macro must lie within 10 ps of it.
Each macro hangs on a copy of its lane gate at the branch level, sized
for the 35 ps lead, and the leads lie from 33.6 to 36.1 ps at SS (13.3 to
14.5 ps at FF; ``make skew``, run part-f-closeA).
On the tree builder's tree, with each macro tapped one stage above the
leaf net nearest it, they had spread from -53.8 to +56.5 ps
(runs/part_clock_tree_trial.rst).
Skew targets are 60 ps among a partition's flops and 120 ps across the
hierarchy, measured from flat timing, with the macro clock offsets
reported beside them.


Partition port budgets
======================

Every partition input is registered at the pin, and every output comes
from a register.
``up_ready`` is the one input used before a register, as the load enable
of the uplink's output register.
``dn_ready`` is a register of its own, set when the downlink's input skid
will have a free place in the next cycle, so the queue-space check stays
inside the partition.
The period is therefore split between the top's share on the spine and
the partition's share at the pin.

The top's ports are registered at the die edge (intake at the west end,
requeue and hazard at the east end, ``cfg_regs`` at the spine center), so
the top's port budgets end at those registers and do not reach the
partitions.
The broadcast crosses the spine in two register stages, the intake's
output register and the column's broadcast register, so the longest hop
left to a partition pin is from its column register across the
partition's half width, and the uplink's first hop ends at the column's
merge node.

.. list-table::
   :header-rows: 1

   * - share
     - of 714 ps
     - covers
   * - top, outside the partition
     - 60%, 428 ps
     - clock to output, spine wire and buffers to or from the pin, skew
       across the hierarchy beyond the partition's own
   * - partition, inside
     - 40%, 286 ps
     - setup uncertainty, pin buffer and wire to the first register or
       from the last, setup or clock to output

The partition's constraints in ``func`` therefore set an external delay
of 428 ps against ``core_clk`` on every port, the scan ports included.
In ``shift`` every partition port takes 3 ns each way, as at the top.

.. list-table::
   :header-rows: 1

   * - top port group
     - budget
     - clock
   * - ``ref_``
     - 285 ps
     - ``core_clk``
   * - ``ord_``
     - 357 ps
     - ``core_clk``
   * - ``rq_``
     - 320 ps
     - ``core_clk``
   * - ``hz_`` (query)
     - 250 ps
     - ``core_clk``
   * - ``hz_ans_``
     - 285 ps, out
     - ``core_clk``
   * - ``axi_``
     - 715 ps
     - ``cfg_clk``

The return signal of each handshake takes its group's budget in the other
direction.


Hand-off views
==============

``make handoff`` writes each level's layout, netlists, abstract, timing
models, parasitics and constraints from its routed database, and the
integration notes list them.
A level's timing model is written at each corner from its mission
constraints without their driving cells, so that the chip's own driver
and wire meet the model's pin capacitance and no second driver is
counted.

The model check times every port of a level at SS and FF twice, on the
routed netlist with its parasitics and on the model in a wrapper, under
the same constraints, and compares each port's worst setup and hold
slack.
Port delays count from the clock at the port on both sides, because the
model has no register from which to take the mean arrival, so the slacks
differ from sign-off's by the reference latency and only their difference
is judged.
The top's reset pins are bounded from the pin without clock latency,
which a model cannot carry, so both sides time them against an input
delay of 0 on their own clock.
The check runs as the model is written, without drivers, and again with
the mode's BUFx4 on every input.

.. list-table::
   :header-rows: 1
   :widths: 22 12 14 52

   * - share of the bound
     - as written
     - with drivers
     - reason
   * - extraction corner
     - 0
     - 0
     - ASAP7 has one set of extraction rules, and both sides read the same
       SPEF from which the model was written.
   * - table interpolation
     - 2 ps
     - 2 ps
     - The model's arcs are tables over input slew and load, looked up
       between their index points, where the routed level computes each
       cell directly. The allowance is 0.3% of the period.
   * - driving cells
     - 0
     - 18 ps
     - As written, the ports switch ideally on both sides. With drivers,
       the driver sees the model's lumped pin capacitance, whose port wire
       the arcs already contain, and the wire itself on the routed level.
       ``core_clk`` carries every arc, and its wire runs 153 um from the
       south edge to the first clock buffer with 2.0 kohm and 17.1 fF, an
       RC/2 of 17.3 ps, which bounds what that resistance can hide from
       the driver.
   * - bound
     - 2 ps
     - 20 ps
     -

On the build of ``2610f4e`` the largest differences were 1.1 ps as written
and 8.0 ps with drivers at the top, and 0.8 and 2.7 ps in the partition.
The typical models are not compared.


Sizes and margins
=================

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - cells, ``pre_part``
     - 36,000 planned, sign-off ceiling 72,000, and 51,398 cells with
       12,873 flops in the build of ``4299ceb`` (46,964 cells and 12,345
       flops before the deferred read phase)
   * - cells, ``pre_top``
     - 35,000 planned, sign-off ceiling 70,000, and 39,156 cells with
       13,742 flops of its own logic in the build of ``4299ceb``
   * - lane count
     - 4, which gives eight macros a partition. The first synthesis gave
       33,238 cells at three lanes, 44,623 at four and 55,860 at five.
   * - SLVT share
     - at most 28% of cells, LVT the base and RVT off the critical paths
   * - idle power
     - standard-cell power with clocks running and no traffic at most 15%
       of that under the sustained reprice workload, macros excluded from
       both
   * - clock-gated flops
     - at least 90% at each level
   * - ``scan_cycles``
     - at most 288
   * - merge node loop at the slow corner
     - about 400 ps of clock to output, 32-bit serial compare, select, head
       multiplexer and setup
   * - macro read into a register
     - about 300 ps (218 ps typical, derated 10%), an estimate

Three lanes came nearest the planned cells of ``pre_part`` in the first
synthesis, but they give 48 macros, where the requirements fix 64 (eight
a partition) and four lanes.
The lane count is therefore four.
The partition is then about 30% over its planned cells and well inside
its sign-off ceiling.

The scan figure of a full ring is 256 read cycles plus the fill below.

.. list-table::
   :header-rows: 1

   * - part of the fill
     - cycles
   * - ``BROADCAST_CYCLES``, scan queue to lane queue
     - 5
   * - scan start to first read (pass bound)
     - 3
   * - end marker through the read pipeline
     - 5
   * - fill with empty lane queues
     - 13
   * - queued writes ahead of the scan start, four MOVEs at most
     - 16
   * - largest fill
     - 29

A scan therefore takes 269 cycles with empty lane queues and 285 at most,
against the limit of 288, since no lane waits for the merge in its main
pass.
The figure counts every scan, those with a deferring lane too.
On the RTL of the never-waiting main pass, the sign-off bench's workload
run prints ``FIGURE scan_cycles 273``, and 3 of its 16 scans have a lane
that defers.

The deferred bits and the walk, less the two FIFO entries of 97 bits that
each lane gives up, add 548 flops and 4,167 cells to the partition
(synthesis of commit 724b899 against 2610f4e).
The standard cells grow from 7,271.8 to 7,737.5 um2.
By the outline's derivation in Floorplan, with 0.0803 um2 for each flop
that scan enlarges, the partition starts at 65.7% instead of 61.9% in the
same outline, and the 62.9% measured at the start of placement would
become about 67%.
These are estimates from synthesis, and the layout has not been rebuilt.
The synthesis estimate of the worst setup path falls from +9.1 to +4.9 ps.
It lies on the pricing path from the data register into ``lane_price``,
which the change does not touch, and the estimate's wires grow with the
area.

A read reserves its place in the output FIFO when it is issued in cycle c
and holds it until the merge takes its item.

.. list-table::
   :header-rows: 1

   * - step
     - cycle
   * - read issued, place reserved
     - c
   * - record leaves the pricing pipeline and enters the FIFO
     - c + 5
   * - item at the head of the FIFO, taken by the merge node
     - c + 6
   * - place free again for a read issued in the same cycle
     - c + 6

A place is therefore held for six cycles, and ``LANE_FIFO_DEPTH`` is six,
so that a lane whose items the merge takes every cycle reads one slot a
cycle in its main pass and in its deferred phase.
Before the deferred phase the depth was eight, for a loop of seven cycles
in which a freed place counted only from the next cycle.

Sizes by unit and by kind
-------------------------

The figures below come from the build of commit ``38581a9`` (runs
part-f-closeA, whose partition it repeats, and top-f-mend-c): the
synthesized netlists of both levels, the placed DEFs written from their
placement databases (``make place-part place-top``) and the routed DEFs,
the top's after its timing ECO.
The tables are generated by ``make sizes`` (``scripts/sizes.py``), which
writes them to ``build/sizes/sizes.rst``, and they are
replaced as a whole when it is run on a later build.

Cells are standard cells, flops included, and macros are counted apart.
Each unit is synthesized alone with its level's synthesis settings and a
constraint that gives its ports the whole period of its clock.
A unit synthesized alone loses the optimisation across its boundary, so
the sum of the units differs from the flat synthesis of the level.
At ``pre_top`` the units add up to 39,867 cells against 38,824 flat.
The root merge node keeps 525 flops alone against 460 in the top, where
its bound register (33 flops) has no load and 32 bits of its item
register are dropped too.
The own logic of a level is its synthesis with the units as black boxes,
and the clock-gate wrappers stay with the level.
The column "flops in" counts the flops of the level's flat netlist by
register name (``lanes[N].u_lane``, ``u_merge`` and so on), and every
register must fall to a unit or to the own logic of its scope.
The lane and the top's merge tree are given once more by their own units.

A placed instance is of one of the following kinds, and the report fails
on any instance that it cannot place in one:

* logic from synthesis, an instance whose name is in the synthesized
  netlist. Flops swapped for scan flops count here, because the swap keeps
  their names.
* scan, a cell added for scan alone. There is none: the swap adds no cell,
  and the output buffers that the chain stitch places are in neither
  placed DEF.
* clock tree, the tree's buffers and clones, the top's trunk drivers and
  the ``cfg_clk`` delay buffers, and in the partition the trunk buffers,
  the copies of its clock gates and the free registers' delay buffers of
  the tree built level by level.
* hold buffers, at whatever input their chain ends.
* other repair, the repair's buffers (rebuffer, slew, load and length),
  the port buffers, remapped logic and copies of tie cells.
* taps, the tap cells and row ends.
* fill and decap, the filler and decap cells of the routed level.
* macros and, in ``pre_top``, the partitions.

Taps, fill and decap are physical only, and the totals are also given
without them.
The engine is the top's own instances and eight times the partition's.

Synthesized cells of pre_part by unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 10 10 10

   * - unit
     - instances
     - cells
     - flops alone
     - flops in pre_part
     - macros
   * - ``u_downlink`` (part_downlink)
     - 1
     - 3,010
     - 951
     - 951
     - 0
   * - ``lanes[N].u_lane`` (lane)
     - 4
     - 42,112
     - 10,084
     - 10,084
     - 8
   * - ``nodes[N].u_node`` (merge_node, FIFO_DEPTH 2)
     - 3
     - 5,169
     - 1,575
     - 1,575
     - 0
   * - ``u_uplink`` (part_uplink)
     - 1
     - 837
     - 257
     - 257
     - 0
   * - own logic of pre_part, units as black boxes
     - 1
     - 69
     - 6
     - 6
     - 0
   * - sum of the syntheses above
     -
     - 51,197
     - 12,873
     - 12,873
     - 8
   * - flat synthesis of pre_part
     -
     - 51,398
     -
     - 12,873
     - 8

Synthesized cells of lane by unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 10 10 10

   * - unit
     - instances
     - cells
     - flops alone
     - flops in pre_part
     - macros
   * - ``u_queue`` (lane_queue)
     - 4
     - 6,180
     - 2,428
     - 2,428
     - 0
   * - ``u_bank0`` (rec_sram)
     - 4
     - 0
     - 0
     - 0
     - 4
   * - ``u_bank1`` (rec_sram)
     - 4
     - 0
     - 0
     - 0
     - 4
   * - ``u_price`` (lane_price)
     - 4
     - 4,312
     - 660
     - 660
     - 0
   * - ``u_fifo`` (lane_fifo)
     - 4
     - 4,084
     - 2,368
     - 2,368
     - 0
   * - ``u_reject_events`` (lane_events)
     - 4
     - 212
     - 72
     - 72
     - 0
   * - ``u_parity_events`` (lane_events)
     - 4
     - 212
     - 72
     - 72
     - 0
   * - own logic of lane, units as black boxes
     - 4
     - 27,804
     - 4,484
     - 4,484
     - 0
   * - sum of the syntheses above
     -
     - 42,804
     - 10,084
     - 10,084
     - 8
   * - ``lanes[N].u_lane`` as one unit, from the table of pre_part
     - 4
     -
     -
     - 10,084
     -

Synthesized cells of pre_top by unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 10 10 10

   * - unit
     - instances
     - cells
     - flops alone
     - flops in pre_top
     - macros
   * - ``u_core_reset`` (reset_sync)
     - 1
     - 5
     - 2
     - 2
     - 0
   * - ``u_cfg_reset`` (reset_sync)
     - 1
     - 5
     - 2
     - 2
     - 0
   * - ``u_intake`` (intake)
     - 1
     - 5,867
     - 2,364
     - 2,364
     - 0
   * - ``u_broadcast`` (broadcast)
     - 1
     - 9,757
     - 3,432
     - 3,432
     - 0
   * - ``u_merge`` (top_merge)
     - 1
     - 17,674
     - 6,412
     - 6,380
     - 0
   * - ``u_requeue`` (requeue)
     - 1
     - 1,326
     - 332
     - 332
     - 0
   * - ``u_hazard`` (hazard)
     - 1
     - 2,330
     - 811
     - 811
     - 0
   * - ``u_core_regs`` (core_regs)
     - 1
     - 1,669
     - 310
     - 310
     - 0
   * - ``u_cfg_regs`` (cfg_regs)
     - 1
     - 634
     - 152
     - 152
     - 0
   * - own logic of pre_top, units as black boxes
     - 1
     - 600
     - 4
     - 4
     - 0
   * - sum of the syntheses above
     -
     - 39,867
     - 13,821
     - 13,789
     - 0
   * - flat synthesis of pre_top
     -
     - 38,824
     -
     - 13,789
     - 0

Synthesized cells of top_merge by unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 10 10 10

   * - unit
     - instances
     - cells
     - flops alone
     - flops in pre_top
     - macros
   * - ``g_column[N].u_node`` (merge_node, FIFO_DEPTH 4)
     - 4
     - 9,696
     - 3,684
     - 3,684
     - 0
   * - ``g_column[N].u_slice`` (link_slice)
     - 4
     - 2,252
     - 788
     - 788
     - 0
   * - ``g_pair[N].u_node`` (merge_node, FIFO_DEPTH 2)
     - 2
     - 3,446
     - 1,050
     - 1,050
     - 0
   * - ``g_pair[N].u_slice`` (link_slice)
     - 2
     - 1,126
     - 394
     - 394
     - 0
   * - ``u_root`` (merge_node, FIFO_DEPTH 2)
     - 1
     - 1,723
     - 525
     - 460
     - 0
   * - own logic of top_merge, units as black boxes
     - 1
     - 31
     - 4
     - 4
     - 0
   * - sum of the syntheses above
     -
     - 18,274
     - 6,445
     - 6,380
     - 0
   * - ``u_merge`` as one unit, from the table of pre_top
     - 1
     -
     -
     - 6,380
     -

Synthesized cells of the engine by unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 10 10 10 10

   * - unit
     - instances
     - cells
     - flops
     - macros
   * - pre_part: ``u_downlink`` (part_downlink)
     - 8
     - 24,080
     - 7,608
     - 0
   * - pre_part: ``lanes[N].u_lane`` (lane)
     - 32
     - 336,896
     - 80,672
     - 64
   * - pre_part: ``nodes[N].u_node`` (merge_node, FIFO_DEPTH 2)
     - 24
     - 41,352
     - 12,600
     - 0
   * - pre_part: ``u_uplink`` (part_uplink)
     - 8
     - 6,696
     - 2,056
     - 0
   * - pre_part: own logic of pre_part
     - 8
     - 552
     - 48
     - 0
   * - pre_top: ``u_core_reset`` (reset_sync)
     - 1
     - 5
     - 2
     - 0
   * - pre_top: ``u_cfg_reset`` (reset_sync)
     - 1
     - 5
     - 2
     - 0
   * - pre_top: ``u_intake`` (intake)
     - 1
     - 5,867
     - 2,364
     - 0
   * - pre_top: ``u_broadcast`` (broadcast)
     - 1
     - 9,757
     - 3,432
     - 0
   * - pre_top: ``u_merge`` (top_merge)
     - 1
     - 17,674
     - 6,380
     - 0
   * - pre_top: ``u_requeue`` (requeue)
     - 1
     - 1,326
     - 332
     - 0
   * - pre_top: ``u_hazard`` (hazard)
     - 1
     - 2,330
     - 811
     - 0
   * - pre_top: ``u_core_regs`` (core_regs)
     - 1
     - 1,669
     - 310
     - 0
   * - pre_top: ``u_cfg_regs`` (cfg_regs)
     - 1
     - 634
     - 152
     - 0
   * - pre_top: own logic of pre_top
     - 1
     - 600
     - 4
     - 0
   * - sum of the syntheses of units
     -
     - 449,443
     - 116,773
     - 64
   * - flat syntheses of the levels
     -
     - 450,008
     - 116,773
     - 64

Placed instances by kind
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - kind
     - pre_part placed
     - pre_part routed
     - pre_top placed
     - pre_top routed
     - engine placed
     - engine routed
   * - logic from synthesis
     - 50,966
     - 50,030
     - 38,146
     - 37,885
     - 445,874
     - 438,125
   * - scan
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - clock tree
     - 0
     - 723
     - 0
     - 2,649
     - 0
     - 8,433
   * - hold buffers
     - 10
     - 5,145
     - 0
     - 29,860
     - 80
     - 71,020
   * - other repair
     - 3,216
     - 5,651
     - 6,229
     - 10,709
     - 31,957
     - 55,917
   * - taps
     - 2,532
     - 2,532
     - 2,201
     - 2,201
     - 22,457
     - 22,457
   * - fill and decap
     - 0
     - 48,601
     - 0
     - 81,485
     - 0
     - 470,293
   * - macros
     - 8
     - 8
     - 0
     - 0
     - 64
     - 64
   * - partitions
     - 0
     - 0
     - 8
     - 8
     - 0
     - 0
   * - placed instances
     - 56,732
     - 112,690
     - 46,584
     - 164,797
     - 500,432
     - 1,066,309
   * - without taps, fill and decap
     - 54,200
     - 61,557
     - 44,383
     - 81,111
     - 477,975
     - 573,559
   * - synthesized cells taken out by the flow
     - 432
     - 1,368
     - 678
     - 939
     - 4,134
     - 11,883

Instances added by the flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - kind
     - pre_part placed
     - pre_part routed
     - pre_top placed
     - pre_top routed
     - engine placed
     - engine routed
   * - clock tree: cfg_clk delay buffers
     - 0
     - 0
     - 0
     - 9
     - 0
     - 9
   * - clock tree: clock gate copies
     - 0
     - 621
     - 0
     - 0
     - 0
     - 4,968
   * - clock tree: free register delay buffers
     - 0
     - 16
     - 0
     - 0
     - 0
     - 128
   * - clock tree: partition trunk buffers
     - 0
     - 86
     - 0
     - 0
     - 0
     - 688
   * - clock tree: top trunk drivers
     - 0
     - 0
     - 0
     - 7
     - 0
     - 7
   * - clock tree: tree buffers
     - 0
     - 0
     - 0
     - 2,631
     - 0
     - 2,631
   * - clock tree: tree clones
     - 0
     - 0
     - 0
     - 2
     - 0
     - 2
   * - other repair: port buffers
     - 371
     - 371
     - 999
     - 855
     - 3,967
     - 3,823
   * - other repair: rebuffer
     - 2,820
     - 3,904
     - 3,975
     - 3,758
     - 26,535
     - 34,990
   * - other repair: remapped logic
     - 0
     - 1,314
     - 1,090
     - 1,505
     - 1,090
     - 12,017
   * - other repair: slew, load and length buffers
     - 6
     - 43
     - 155
     - 4,581
     - 203
     - 4,925
   * - other repair: tie copies
     - 19
     - 19
     - 10
     - 10
     - 162
     - 162
   * - fill and decap: DECAP
     - 0
     - 22,648
     - 0
     - 53,849
     - 0
     - 235,033
   * - fill and decap: FILLER
     - 0
     - 25,953
     - 0
     - 27,636
     - 0
     - 235,260

Hold buffers by the input at the end of their chain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - chain ends at
     - pre_part placed
     - pre_part routed
     - pre_top placed
     - pre_top routed
     - engine placed
     - engine routed
   * - scan inputs
     - 0
     - 3,205
     - 0
     - 11,170
     - 0
     - 36,810
   * - register data inputs
     - 0
     - 669
     - 0
     - 13,375
     - 0
     - 18,727
   * - clock gate enables
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - macro inputs
     - 4
     - 18
     - 0
     - 0
     - 32
     - 144
   * - partition inputs
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - output ports
     - 0
     - 76
     - 0
     - 31
     - 0
     - 639
   * - logic inputs
     - 6
     - 1,177
     - 0
     - 5,284
     - 48
     - 14,700


Planned size against the build
------------------------------

The requirements estimate 36,000 cells a partition and 35,000 in the top,
about 320,000 placed instances in all.
The build is larger at every step.

.. list-table::
   :header-rows: 1
   :widths: 20 12 22 46

   * - item
     - planned
     - build of ``38581a9``
     - cause
   * - synthesized cells, ``pre_part``
     - 36,000
     - 51,398 and 8 macros, 12,873 flops
     - Four lanes take 42,112 cells alone, 10,528 a lane with 2,521
       flops, of which 256 are live bits and 256 deferred bits. The
       planned cells would hold about three lanes of the design before the
       deferred phase (33,238 cells at three lanes in the first synthesis),
       but the 64 macros fix four, and the deferred phase added about
       1,000 cells a lane.
   * - synthesized cells, ``pre_top``
     - 35,000
     - 38,824 and 8 partitions, 13,789 flops
     - The merge tree takes 18,274 cells alone and the broadcast to the
       partitions about 9,800.
   * - synthesized cells, engine
     - 323,000
     - 450,008 and 64 macros, 116,773 flops
     - the two rows above
   * - placed instances, engine, without taps
     - about 320,000
     - 477,975
     - Placement takes out 4,134 synthesized cells and adds 31,957 of
       other repair, of which 26,535 are rebuffers.
   * - routed instances, engine, without taps, fill and decap
     -
     - 573,559
     - Hold buffers add 71,020, of which 36,810 end at scan inputs,
       18,727 at register data inputs and 144 at macro inputs. The clock
       tree adds 8,433 and the repair after it 23,960 more.

Scan adds no cell of its own, because every flop is swapped for its scan
twin in place, but its chains take 3,205 hold buffers in each partition
and 11,170 in the top.
The top holds 29,860 of the engine's hold buffers, 13,375 of them at
register data inputs.
A hold chain whose last buffer drives inputs of several kinds is counted
at the first of them in the order of its table, and a chain that ends at a
logic input is not followed on to its register.



Limits of the deferred phase
============================

The deferred phase removes the stall of design review case S5.
What remains is the following.

* Orders whose sequences lie above another lane's still reach the requeue
  port after that lane's older orders, because time priority requires it.
  A scan with a deferring lane completes after its phase, and its hazard
  entry holds queries until then.
* A lane defers as soon as its output FIFO is full, whatever the cause.
  Under requeue back-pressure, or when every record moves and the lanes'
  sequences interleave, the lanes behind a frozen watermark defer in turn,
  and once the orders already in the merge have left, the requeue port is
  idle until the main passes end.
  Such a scan completes later than it would if its lanes stalled, because
  its deferred records are read twice.
  A lane that stalled while the requeue port is busy would avoid this, but
  that needs a requeue-busy input to every partition, and the main pass is
  kept free of stalls instead.
* The phase is counted neither in ``SCAN_CYCLES`` nor in ``SCAN_DRAIN``,
  so a deferring scan shows only by its deferral flag.
* During the phase the lane's queue fills with the MOVEs that follow its
  requeues, and a fifth op waits in the partition's held-op register
  until the pass ends. Ops for other partitions are still taken, and
  ``ord_ready`` falls only once the ops behind the held op fill the
  partition's input skid, the top's three places for that partition and
  the intake, eight ops when every op is for that partition (see the
  interface document's section Match engine rules).


Ordering models
===============

Two Murphi models check the merge rules, the lanes' deferred phase and the
hazard rules of this specification.
``make model`` generates each verifier with Rumur under ``build/model``,
compiles it and runs it with ``MODEL_THREADS`` threads (8 unless given).
The message model runs twice, with a lane output FIFO of one place and of
two.
A run prints one line, ``PASS`` with the state count and the time, or
``FAIL``, and a run that has not finished after 300 seconds fails.

Message model
-------------

``models/pre_messages.m`` has two lanes, one merge node, the top's scan
queue, requeue unit and hazard table, two references and two hazard
queries.
Every unit is a process that takes messages from ordered channels, and a
message that the receiving state does not expect ends the run with an
error.

.. list-table::
   :header-rows: 1

   * - channel
     - messages
   * - top to each lane
     - scan start, CANCEL
   * - lane to merge node
     - order item, end marker, through the lane's output FIFO, and the
       lane's watermark as the bound while that FIFO is empty
   * - merge node to requeue unit
     - order item, combined end marker
   * - requeue port
     - accept of the order in the output register
   * - hazard table to match engine
     - answer on slot 0, answer on slot 1

Each lane follows the sections Read pass, Deferred records and Watermark
through a pricing pipeline of two places and an output FIFO of one place.
It keeps the count of free places from reset.
A main-pass read takes a place at issue while one is free and the pass
has not started deferring, and otherwise goes without one and starts the
deferral.
At the exit, a moved record with a place enters the FIFO, and one without
a place sets its deferred bit.
Once the last main-pass read has left the pipeline, the lane reads its
deferred slots again in ring order, each with a place taken at issue, and
sends a record whose second read finds it live.
The end marker takes its place when it is pushed, after the last record of
the pass has left the pipeline.

Orders are numbered by sequence, and a lane's slots in ring order hold its
orders in sequence order.
Three orders are placed in three ways, spread over both lanes (two ways)
and all in lane 1 with lane 0 empty, and each moves in exactly one of the
two scans, in every combination.
Four orders are placed over the two lanes in all 16 ways, with every
pattern of moved orders in each scan, and without hazard queries.
The second reference can be accepted at any point of the first scan, each
query can fall inside either band, both or neither, and one CANCEL can
reach any order at any point, including while its record is in the
pipeline, deferred, or already on its way to the requeue port.
The second run has a lane output FIFO of two places and no hazard queries
(``build/model/pre_messages_wide.m``, written by ``make model`` from the
model).

The model checks the following:

* the merge node's output and the requeues of one scan leave in sequence
  order, and no order is requeued twice,
* every moved order of a scan is sent by its lane exactly once, or dropped
  because a CANCEL reached the lane before its record left the pricing
  pipeline for the last time, and no record is sent after its CANCEL
  reached the lane,
* no record leaves a lane's pipeline after the lane's end marker, and no
  deferred bit is set when the marker is pushed,
* the output FIFO never overflows, and the count of free places stays
  between 0 and the FIFO depth,
* the watermark is known whenever a record is deferred,
* every requeue of scan 1 is accepted before the first of scan 2, and a
  scan start never reaches a lane during its pass,
* a query is answered exactly once, never while an entry that held it at
  acceptance is open or has a requeue waiting, on slot 1 with held = 1
  only if it was held, and on slot 0 with held = 0 otherwise,
* no reachable state other than the final one has no enabled rule.

Every rule of the message model consumes a message or advances a counter,
so its state graph has no cycles, and the absence of a stuck state means
that every scan completes and every query is answered, also while a
lane's watermark stays frozen over its deferred records.

Merge node model
----------------

``models/merge_node.m`` runs one ``merge_node`` cycle by cycle with
``FIFO_DEPTH`` 2.
Each input has a one-place register slice that carries the bound in the
same register as the item, with its ready passed through, ahead of the
input FIFO and its head register.
The node computes the keys, pops at most one item a cycle into its output
register, combines two end markers, and registers the output bound, as
the Node section states.
The FIFO takes an item only when it had a free place at the start of the
cycle, and no other bypass or stall is modeled.

Each input is driven by a lane that, in every cycle, may wait, raise its
watermark, skip a sequence, send an order with the next allowed sequence
or send its end marker.
A deferring lane, whose watermark stays while it reads on and whose
orders follow later, is one of these behaviours.
Orders of one lane rise strictly within a scan, and both lanes draw from
the same sequences, so equal sequences meet at the node.
A watermark never exceeds the lane's next order.
Sequences 0 to 2 are coded as 0xE, 0xF and 0x0 in a 4-bit serial space,
so every scan crosses the wrap.
Beside an order or a marker, the lane drives a known bound above every
sequence it can send, as a lane whose watermark has run ahead of its
output FIFO does.
Each lane runs two scans, and a lane starts its second scan only after the
node's first end marker has been taken, as the scan queue ensures.
The output ready is chosen freely in every cycle.

The model checks the following:

* the output is in serial sequence order within a scan,
* no order leaves after a known output bound that is later than its own
  sequence and was shown since the last end marker,
* every order leaves exactly once, before the end marker of its own scan,
* the combined end marker carries the OR of the two deferral flags,
* from every reachable state both scans can still reach the output
  (Rumur's liveness property), so no state deadlocks while the lanes go
  on.

Decisions
---------

The models fix the following readings of the merge rules.

A tie between two order heads goes to input A.
An order head of B is also popped when its sequence equals the known bound
of an empty input A, because every later item of A is at or above that
bound, so the output never falls.

A bound beside an item carries no meaning.
The key of an input with an empty FIFO is unknown while its link presents
an item, and only a link that presents no item supplies the bound.
A lane's link bound is the watermark, which leads the items still in the
lane's output FIFO, so a node that took it from a link that presents an
item would pass a later order first.

The watermark valid bit is 0 from the cycle in which the lane presents
its end marker until the first slot of the next pass leaves the pricing
pipeline.
A scan start can reach one lane several cycles after another, behind
queued writes, and a bound kept from the last pass would let the other
lane's orders of the new scan pass older ones.
The node keeps no bound of its own across a marker, because the slices
and the FIFO head carry the link's current value.
In the message model the node reads the lane's watermark directly.

The registered output bound is one cycle old.
Within a scan every key only rises, so an older minimum is still a true
bound.
A minimum registered while the combined marker sits in the output
register is taken from keys of the next scan, which are unknown until the
lanes report, so it cannot leak a bound of the finished scan.

A query whose holding entries all retire before it is stored is answered
on slot 0 with held = 0.
The models treat this as correct, because the answer still follows the
retirement and every requeue of the scans that held it.

The models fix the following readings of the deferred phase.

The end token is modeled by its effect: the main pass has ended once its
last read has left the pipeline, and only then does the lane choose
between the phase and the end marker.
The pipeline has two places, so that a marker can be tried ahead of a read
that is still in flight.
A first version of the model, written from the change as first planned,
decided deferral at the pipeline's exit and issued the end marker in the
cycle after the last read when nothing was deferred yet.
That rule fails with a single moved order in a lane: the marker takes the
only place, the read finds none at its exit and is deferred, and the
marker then closes the stream over the deferred bit.
The specified lane decides deferral at issue and closes the main pass with
the end token, which leaves the pipeline after every main-pass read.

A CANCEL counts as having reached the lane before the record left when the
lane takes it while its pass for that scan has neither sent the order nor
pushed its end marker, so a deferred record is dropped by a CANCEL that
arrives before its second read leaves.
A record of the scan's instrument is moved or not for the whole scan,
because the partition holds the scan's reference, so a second read finds
the same price as the first.

The walk is modeled as taking the lowest deferred ring position and
clearing its bit when the second read is issued, which is what the walk's
word register does.
The physical slots are laid out so that every ring wraps before its last
order, which matters only to a walk by physical slot number.
In a deferring pass the watermark takes the sequence of the first deferred
record, stays there until the phase, and then follows every second read,
live or dead.

With one FIFO place a lane has at most one read with a place in flight, so
a walk that finds the same slot twice and a marker that overtakes a read
cannot show, and the run with two places is kept for them.
A watermark that leaves the first deferred record needs four orders: a
record in the FIFO, a deferred one and a later unmoved one in one lane,
and an order of the other lane between the last two.

Findings
--------

With the rules as read above, every model run passes.
Each rule switch in a model is also run with the rule removed, in the
run that the table names, and
``make model`` fails unless that run ends in a counterexample.
Every counterexample is kept as a test case in ``tests/cases``.

.. list-table::
   :header-rows: 1

   * - rule removed
     - model
     - counterexample
     - test case
   * - key unknown while the link presents an item
     - merge node
     - output bound above an order still to come
     - ``merge_bound_with_item``
   * - watermark invalid between passes
     - both
     - output bound of scan 1 given in scan 2, scan 2 requeues 2 before 1
     - ``stale_bound_across_scans``
   * - serial compare
     - merge node
     - order out of sequence across the wrap
     - ``merge_sequence_wrap``
   * - end marker head counts as +infinity
     - both
     - deadlock behind a lane's end marker
     - ``empty_lane_scan``
   * - release only when the last holder retires
     - message
     - query released while its second entry is open
     - ``hazard_two_holders``
   * - end marker consumed only after the last requeue is accepted
     - message
     - query answered before its requeue is accepted
     - ``hazard_answer_before_requeue``
   * - every main-pass read after the first without a place goes without
       one
     - message
     - a later record takes a freed place and leaves the merge ahead of a
       deferred one
     - ``deferred_then_room``
   * - after the first deferred record only second reads move the
       watermark
     - message
     - an unmoved slot lifts the bound and the other lane's order passes
       the deferred record
     - ``frozen_watermark_at_deferral``
   * - a place is returned only by a read that took one
     - message
     - place returned to a full count
     - ``phase_without_places``
   * - every second read takes a place at issue
     - message
     - output FIFO overflow
     - ``phase_without_places``
   * - the second read checks the live bit
     - message
     - order sent after its CANCEL reached the lane
     - ``deferred_record_cancelled``
   * - the walk in ring position order
     - message
     - a wrapped ring sends its later record first
     - ``deferred_across_ring_wrap``
   * - the walk takes a bit when it issues the second read
     - message, two places
     - a deferred order sent twice
     - ``deferred_slot_read_once``
   * - the end marker waits for the end token
     - message, two places
     - a read leaves the pipeline after the marker
     - ``pass_end_with_reads_in_flight``
   * - the end marker waits for the last second read
     - message, two places
     - a second read leaves the pipeline after the marker
     - ``deferred_slot_read_once``
   * - marker and phase chosen after the last main-pass read has left
     - message, first version (not a switch of the model as kept)
     - a one-order lane's record deferred behind the end marker
     - ``pass_end_with_reads_in_flight``

Results
-------

Figures are from ``make model MODEL_THREADS=4`` on the models of commit
``7cbd485``, which took 14 minutes in all.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - run time, 4 threads
   * - message model, one place
     - 31,322,236
     - 116 s
   * - message model, two places
     - 11,077,224
     - 39 s
   * - merge node model
     - 155,127
     - 66 s, of which the liveness check takes most
   * - each run with a rule removed
     - stops at the counterexample
     - 0 to 88 s

The merge node model with sequences 0 to 3 has 799,079 states and runs
for 5.2 minutes with 8 threads, so it is cut to sequences 0 to 2.
The message model with every placement of the three orders and every
pair of moved flags explored 725 million states without error in 20
minutes, but its liveness check did not finish, so the three-order starts
are cut to the three placements and the complementary moved flags above,
and the deadlock check rests on the stuck-state check.
In a working version of the deferred lane, one four-order placement with
the hazard queries took 24.9 million states in 118 s with 4 threads, so
the four-order starts have no queries, and the hazard rules rest on the
three-order starts.
The end token as a pipeline entry of its own, with a pass stage register,
took 84 million states and 360 s in another working version, so it is
modeled by its effect.

What the models leave out
-------------------------

* the cycle timing of the lanes, the broadcast and the hazard table
  (answer latency t + 3, the cycle from which a new entry holds a query,
  one slot-1 answer a cycle),
* the deferred phase's timing: the five-cycle pipeline (two places in the
  model), the six cycles for which a read holds its place, the phase's
  start three cycles after the token, one second read a cycle, and the
  walk's group register and two found places,
* the full ``LANE_FIFO_DEPTH`` of six (one and two places in the model),
  the full ``FIFO_DEPTH`` of four and the two-place slices of the top,
* more than two lanes, more than one node level, and the ``part_uplink``
  and spine slices between levels,
* INSERT and MOVE ops, the write queue ahead of a pass, the ops held
  behind a phase and the window before a MOVE lands (the message model
  places the orders at reset),
* more than one CANCEL, parity failures on either read, the pass length
  count, the deferral flag, a core reset during the phase and the hazard
  band arithmetic (a query is placed inside or outside each band
  directly),
* more than four orders, more than two scans or queries, and sequences
  beyond three in the merge node model.


Verification
============

A SystemVerilog reference model is written from this specification.
The top-level testbench is self-checking against it and is written from
the specification apart from the RTL.
It acts as the match engine, mirroring every lane with the lane slot rule,
and issues MOVEs after requeues and for compaction.

.. list-table::
   :header-rows: 1

   * - run
     - covers
   * - ``+test=workload``
     - sustained reprice workload, prints ``FIGURE scan_cycles``, activity
       for power
   * - ``+test=random``
     - random order traffic with cancels during scans, compaction and
       requeue MOVEs
   * - ``+test=backpressure``
     - requeue back-pressure
   * - ``+test=hazard``
     - queries on and off the band, released queries against a query every
       cycle, references near price 0, a lowered ``MAX_OFFSET`` and a cfg
       reset under a resting wide-offset order
   * - ``+test=axi``
     - register accesses
   * - ``+test=errors``
     - each rejection rule, parity upsets through the macro model's fault
       hook, MOVE of a corrupted record
   * - ``+test=reset_core``, ``+test=reset_cfg``
     - each reset alone at its minimum length from the start state (cfg
       first) and in mid-traffic, with a scan and an order op in flight and,
       for the cfg reset, an AXI read held; an order op, a reference, a
       query and AXI accesses taken in the first cycle the readies allow
       after it; a cfg reset behind an acknowledged core-register write
   * - ``+test=reset_both``
     - both resets at their minimum lengths from the start state and in
       mid-traffic, with first accesses on both sides, and in each cycle of
       a transfer between the clocks
   * - ``+test=priority``
     - time priority across moves, sparse, empty and partly cancelled
       lanes, a long-resting order, cancels against held ops, scan start
       after held inserts, separated sequence ranges, sequences across the
       32-bit wrap
   * - ``+test=lanes``
     - in every lane, ops that look up a slot one to eight cycles after a
       write, move or cancel of it, a scan start behind four queued
       inserts, cancels of queued inserts during a pass
   * - ``+test=pass_end``
     - every ring position as the last live slot of all lanes, wrapped and
       unwrapped rings with the tail in every slot group, ``SCAN_CYCLES``
       against the pass length, an insert at a live tail

A second bench, ``pre_gate_tb``, runs the top-level testbench unchanged
(``+test=reset_core`` and ``+test=hazard``) and checks the clock-gate
rules of the clock section in every cycle after each level's reset: a
partition's lane gates are closed while its root gate is closed, and the
top's merge gates open and close together.
A run in which no root gate closed and woke again, or in which the merge
gates never opened and closed, fails.
It reads the gates' enables inside the RTL, so it is a bench for the RTL
and its mutants only, and it does not run on the netlists.

From the core's first reset on, the testbench reads the record macros'
accesses in every cycle and checks that each lane's pass reads one slot a
cycle in ring order from its first read to its last, and that its deferred
reads come in ring order over the pass's moved slots.
Each run reports the passes it checked, and ``+hide_read=N`` hides the Nth
read from the check, which must then fail.

The RTL's own assertions are judged only from their unit's first reset on,
so that a start from an unknown state is not judged before the reset has
reached the unit.
A unit counts as reset once its reset has been low for nine edges, which a
reset at the minimum length does not reach (seven edges in the top, eight
in the partitions).
In ``+test=reset_cfg`` and ``+test=reset_both`` the assertions are
therefore never judged, and in ``+test=reset_core`` only after its reset of
24 cycles.

``make reset-start`` runs the three reset tests on the RTL from the
four-state start and from three random two-state start states of
``pre_top``, at the minimum lengths or at others given to it.
The sign-off bench runs them from the simulator's own start state, and its
gate-level runs from random starts and all ones.
The scan shift simulation through every chain and the four-state reset
simulation are separate checks.

Known gaps of the testbench:

* ``+test=reset_core`` fails at some seeds other than the sign-off's (the
  simulator's seed 11, Verilator's seed 69) with "no order op taken while
  a scan was in flight": its references come every 232 cycles against
  scans of about 270, so every reference waits behind a running scan, the
  order path stalls as Scan sequencing and figures states, and no op
  lands in the window that the step waits for.
* The bench's match engine keeps offering an op that it held before a core
  reset, so the first access after the reset can be that stale op, and the
  first-access check compares only the cycle of acceptance.
* The random start states differ only before the first reset; the runs
  after it are those of the four-state start.
