=======================
Margao-PRE interface
=======================

``pre_top`` faces the book unit and order entry on its west edge, the
match engine on its east edge and software on its AXI4-Lite port on the
north edge, with clocks, resets and scan on the south edge.
Each of its eight ``pre_part`` partitions has every port on its own south
edge, which faces the top's spine in both rows of partitions.
The record, reference, requeue, hazard and partition link formats, the
pricing rules and the internal rules of lanes, merge and hazard table are
given in the Margao-PRE specification.
This document gives what is seen at the ports and registers.


Handshakes
==========

Every port but the answers and the error reports uses valid and ready.
A transfer takes place in a cycle in which both are high at the rising
edge of the port's clock that ends the cycle.
Cycle numbers in this document and the specification count from that
cycle, so an output in cycle t + 3 is first seen at the edge three cycles
after the accepting edge.
A sender raises valid without waiting for ready and then holds valid and
data stable until the transfer.
The only exception is a reset of the sender's own logic, which withdraws
valid (see Resets at the ports).

Every handshake, answer and error output of ``pre_top`` and ``pre_part``
is a function of registers only, so no path runs from an input port to
such an output, and no ready output depends on a valid input in the same
cycle.
The engine's valid outputs never wait for the matching ready input.
A sender or receiver outside the engine may therefore make its ready
depend on valid without forming a loop.

``hz_ans_valid`` and ``up_error_valid`` have no ready.
The match engine must take every answer in the cycle in which it is
presented, and the top takes every error report.

A budget below is the external delay against the port's clock.
For an input it is the latest arrival after the clock edge, and for an
output the time that the receiver needs after the port before the next
edge.
Hold is checked with an external delay of 0.

The clock edge from which the budgets of ``pre_top`` count is the mean
clock arrival at the top's own registers, those outside the eight
partitions, at each corner.
This is the reference of the top's sign-off, which reads each partition as
a macro, and the flat timing run (``make flat-timing``) takes the same
registers for it, so that the partitions' flops do not move it.
The integration notes give its delay from each clock port, in their
section Clocks.
The budgets of ``pre_part`` count from the mean arrival at the
partition's own flops, seen from its clock pin.


Ports of pre_top
================

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 10 46

   * - port
     - dir
     - width
     - clock
     - budget
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     -
     - core clock, 714 ps
   * - ``cfg_clk``
     - in
     - 1
     -
     -
     - register clock, 1428 ps, rising edges aligned with ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - 714 ps to its synchronizer
     - core reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - 714 ps to its synchronizer
     - cfg reset, active low
   * - ``scan_en``
     - in
     - 1
     - ``core_clk``
     - 357 ps, 3 ns in ``shift``
     - scan shift enable, 0 in ``func``, 1 in ``shift``
   * - ``scan_in``
     - in
     - N
     - per chain
     - 357 ps, 3 ns in ``shift``
     - chain inputs, the top's own chains first, then each partition's
   * - ``scan_out``
     - out
     - N
     - per chain
     - 357 ps, 3 ns in ``shift``
     - chain outputs, same order; the partitions' chains pass the top only
       while ``scan_en`` is 1, so their outputs are 0 in ``func``
   * - ``ref_valid``
     - in
     - 1
     - ``core_clk``
     - 285 ps
     - reference change offered
   * - ``ref_ready``
     - out
     - 1
     - ``core_clk``
     - 285 ps
     - reference accepted
   * - ``ref_data``
     - in
     - 160
     - ``core_clk``
     - 285 ps
     - reference format of the specification
   * - ``ord_valid``
     - in
     - 1
     - ``core_clk``
     - 357 ps
     - order op offered
   * - ``ord_ready``
     - out
     - 1
     - ``core_clk``
     - 357 ps
     - order op accepted
   * - ``ord_data``
     - in
     - 136
     - ``core_clk``
     - 357 ps
     - order op, see Order ops
   * - ``rq_valid``
     - out
     - 1
     - ``core_clk``
     - 320 ps
     - moved order offered
   * - ``rq_ready``
     - in
     - 1
     - ``core_clk``
     - 320 ps
     - moved order taken by the match engine
   * - ``rq_data``
     - out
     - 96
     - ``core_clk``
     - 320 ps
     - requeue format of the specification
   * - ``hz_valid``
     - in
     - 1
     - ``core_clk``
     - 250 ps
     - hazard query offered
   * - ``hz_ready``
     - out
     - 1
     - ``core_clk``
     - 250 ps
     - query accepted
   * - ``hz_data``
     - in
     - 48
     - ``core_clk``
     - 250 ps
     - query id, instrument, price
   * - ``hz_ans_valid``
     - out
     - 2
     - ``core_clk``
     - 285 ps
     - bit s high when answer slot s carries an answer
   * - ``hz_ans_data``
     - out
     - 18
     - ``core_clk``
     - 285 ps
     - slot s in bits ``9*s +: 9``, held and query id
   * - ``axi_awvalid``, ``axi_awready``
     - in, out
     - 1, 1
     - ``cfg_clk``
     - 715 ps
     - write address handshake
   * - ``axi_awaddr``
     - in
     - 12
     - ``cfg_clk``
     - 715 ps
     - byte address, bits [11:2] decoded
   * - ``axi_wvalid``, ``axi_wready``
     - in, out
     - 1, 1
     - ``cfg_clk``
     - 715 ps
     - write data handshake
   * - ``axi_wdata``, ``axi_wstrb``
     - in
     - 32, 4
     - ``cfg_clk``
     - 715 ps
     - write data and byte strobes
   * - ``axi_bvalid``, ``axi_bready``
     - out, in
     - 1, 1
     - ``cfg_clk``
     - 715 ps
     - write response handshake
   * - ``axi_bresp``
     - out
     - 2
     - ``cfg_clk``
     - 715 ps
     - always OKAY (0)
   * - ``axi_arvalid``, ``axi_arready``
     - in, out
     - 1, 1
     - ``cfg_clk``
     - 715 ps
     - read address handshake
   * - ``axi_araddr``
     - in
     - 12
     - ``cfg_clk``
     - 715 ps
     - byte address, bits [11:2] decoded
   * - ``axi_rvalid``, ``axi_rready``
     - out, in
     - 1, 1
     - ``cfg_clk``
     - 715 ps
     - read data handshake
   * - ``axi_rdata``, ``axi_rresp``
     - out
     - 32, 2
     - ``cfg_clk``
     - 715 ps
     - read data, response always OKAY (0)

``N`` is ``pre_pkg::SCAN_PORTS``, which is
``TOP_CHAINS + PARTS * PART_CHAINS`` or 40 + 8 x 34 = 312.
Bits 0 to 39 are the top's own chains, of which bit 39 is timed against
``cfg_clk`` and the others against ``core_clk``.
Partition p uses the 34 bits from bit 40 + 34p up.
The AXI4-Lite port has no PROT signals.


Ports of pre_part
=================

Every input but ``up_ready`` is registered at the pin, and every output,
``dn_ready`` included, comes from a register.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 10 10 44

   * - port
     - dir
     - width
     - clock
     - budget
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     -
     - core clock, into the root clock gate
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     - 428 ps
     - synchronous reset, active low, from the top's second reset stage
   * - ``scan_en``
     - in
     - 1
     - ``core_clk``
     - 428 ps, 3 ns in ``shift``
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - C, C
     - ``core_clk``
     - 428 ps, 3 ns in ``shift``
     - chain ends, ``C = pre_pkg::PART_CHAINS``
   * - ``dn_valid``
     - in
     - 1
     - ``core_clk``
     - 428 ps
     - downlink transfer offered
   * - ``dn_ready``
     - out
     - 1
     - ``core_clk``
     - 428 ps
     - downlink transfer accepted
   * - ``dn_op``
     - in
     - 2
     - ``core_clk``
     - 428 ps
     - 0 INSERT, 1 CANCEL, 2 MOVE, 3 SCAN
   * - ``dn_lane``
     - in
     - 3
     - ``core_clk``
     - 428 ps
     - lane of an INSERT, CANCEL or MOVE, below ``LANES``
   * - ``dn_data``
     - in
     - 136
     - ``core_clk``
     - 428 ps
     - op payload in [127:0] with [135:128] zero, or the scan's
       ``ref_data[135:0]``
   * - ``dn_wake``
     - in
     - 1
     - ``core_clk``
     - 428 ps
     - high at least two cycles before any cycle with ``dn_valid`` high,
       and while the top holds or is about to send a transfer to this
       partition
   * - ``up_valid``
     - out
     - 1
     - ``core_clk``
     - 428 ps
     - uplink item offered
   * - ``up_ready``
     - in
     - 1
     - ``core_clk``
     - 428 ps
     - uplink item taken
   * - ``up_kind``
     - out
     - 1
     - ``core_clk``
     - 428 ps
     - 0 order, 1 end of scan
   * - ``up_seq``
     - out
     - 32
     - ``core_clk``
     - 428 ps
     - ring sequence of the order
   * - ``up_handle``
     - out
     - 32
     - ``core_clk``
     - 428 ps
     - handle of the order
   * - ``up_price``
     - out
     - 32
     - ``core_clk``
     - 428 ps
     - new price, or the end marker's pass length and deferral flag
   * - ``up_watermark``
     - out
     - 32
     - ``core_clk``
     - 428 ps
     - bound, meaningful while ``up_valid`` is low
   * - ``up_watermark_valid``
     - out
     - 1
     - ``core_clk``
     - 428 ps
     - bound known
   * - ``up_error_valid``
     - out
     - 1
     - ``core_clk``
     - 428 ps
     - error report present, no ready
   * - ``up_error_data``
     - out
     - 24
     - ``core_clk``
     - 428 ps
     - error report format of the specification

The top delivers the transfers for each partition in the order in which
it accepted them, with each scan start placed after every op accepted up
to and including the cycle of its reference.
A scan start is offered to all eight partitions, and each takes it in its
own cycle.


Order ops
=========

.. list-table::
   :header-rows: 1

   * - ord_data bits
     - field
   * - [135:134]
     - op: 0 INSERT, 1 CANCEL, 2 MOVE, 3 illegal
   * - [133:131]
     - partition, 0 to 7
   * - [130:128]
     - lane
   * - [127:0]
     - payload

.. list-table::
   :header-rows: 1

   * - op
     - payload
   * - INSERT
     - [127:0] record image, parity included
   * - CANCEL
     - [7:0] slot
   * - MOVE
     - [7:0] source slot, [15:8] destination slot, [47:16] sequence

Payload bits that are not named are ignored.

Rejections
----------

An op is rejected for the lowest-numbered reason that applies.
A rejected op changes no lane state and is counted in ``REJECT_COUNT``.
The first rejection while ``REJECT_INFO`` is clear is latched there.

.. list-table::
   :header-rows: 1

   * - code
     - op
     - rejected when
     - decided by
   * - 1
     - any
     - op code 3
     - top intake
   * - 2
     - any
     - lane at or above ``LANES``
     - top intake
   * - 3
     - INSERT
     - either bank word of the image has odd parity
     - top intake
   * - 4
     - INSERT
     - a reserved bit (data[125:123]) is set
     - top intake
   * - 5
     - INSERT
     - peg type 3
     - top intake
   * - 6
     - INSERT
     - offset magnitude above ``MAX_OFFSET`` (magnitude of -32768 is
       32768)
     - top intake
   * - 7
     - INSERT
     - tail slot live
     - lane
   * - 8
     - MOVE
     - source slot dead
     - lane
   * - 9
     - MOVE
     - destination slot live
     - lane

Codes 7 to 9 are decided when the op enters its lane's queue, against the
lane's projected state after every earlier op of that lane.
A MOVE whose source and destination are equal is rejected with code 8 or
9.
A CANCEL is never rejected for a slot state, and a CANCEL of a dead slot
does nothing and is not counted.
Code 6 is decided once, against ``MAX_OFFSET`` as it stands at the
INSERT's acceptance (see Requests that meet), so a later write of
``MAX_OFFSET`` or a cfg reset does not change the outcome.
An INSERT that passes the top's checks raises ``OFFSET_BOUND`` to its
offset magnitude if larger, at the end of the cycle after its acceptance,
however long it then waits in the order skid, and even when its lane then
rejects it.


Lane slot rule
==============

Each lane holds a tail (8 bits), a wrapped flag and 256 live bits, all
zero after a core reset.
The match engine mirrors every lane with the rule below, applied to the
ops of a lane in the order in which the engine sent them.
"Live" means the projected state after every earlier op of the lane.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - op
     - rejected
     - effect
   * - INSERT
     - 7 if the tail slot is live
     - writes the record at the tail slot, sets its live bit and advances
       the tail
   * - MOVE s to d, sequence q
     - 8 if s is dead, else 9 if d is live
     - copies the record from s to d with sequence q and fresh parity, sets
       the live bit of d, clears that of s, and advances the tail if d is
       the tail slot
   * - CANCEL s
     - never
     - clears the live bit of the slot where the order that is in s after
       every earlier op of the lane now stands (see below)

The tail advances from 255 to 0 and sets the wrapped flag.
A MOVE from a record that fails parity keeps the failing bank's parity
wrong in the copy and reports a parity failure of the source slot.
Ring order starts at slot 0 before the lane has wrapped and at the tail
afterwards.

A CANCEL applies at once and traces back through the lane's queued MOVEs
that are not yet written.
A queued MOVE x to s means that the order is still at x, so the live bit
of x is cleared.
The queued INSERT or MOVE that would make the order live is marked dead.
It is still written and still advances the tail, but leaves the live bit
0.


Match engine rules
==================

The match engine must keep these rules.
The engine does not check them, and breaking one costs order or
throughput as stated.

#. Every sequence that enters a ring comes from one counter of the match
   engine, taken when the op is sent.
   An INSERT takes a new value, and so does a MOVE that follows a requeue.
   Requeue MOVEs are sent in requeue order.
   A compaction MOVE carries the sequence that the record already has.
   Requeue stamps order the requeue stream only and are never used as ring
   sequences.
#. Every sequence in a written slot must lie within 2^31 - 1 below the
   counter, because sequences compare in serial-number arithmetic.
#. Inserts are spread over all lanes in turn.
   A lane whose sequences lie above another lane's can defer its moved
   orders to a second read after its pass, which delays the scan's
   completion (see the specification's sections Deferred records and
   Limits of the deferred phase).
#. A MOVE goes to the tail slot after a requeue, or to the next slot in
   ring order in a compaction.
   A MOVE to any other dead slot is accepted but breaks ring order, or
   leaves the record outside the read range of an unwrapped ring.
#. Each lane's tail slot is kept free.
   Before an INSERT or a requeue MOVE to a lane whose tail slot is live,
   let f be the first dead slot after the tail in ring order.
   The engine sends MOVE k to k + 1 for k from f - 1 down to the tail,
   newest first, which shifts the run forward by one slot and keeps its
   order.
   A lane with no dead slot is full, and the engine sends no MOVE for a
   requeue of one of its orders.
   Such an order keeps its old slot and sequence and ranks by them ahead
   of later orders in every later scan, until a slot of its lane is dead.
   Time priority across requeues therefore holds only while each lane has
   a dead slot, which is at most 255 orders a lane.
#. ``rq_ready`` never depends on ``ord_ready`` and never waits for a
   hazard answer, and the engine can hold the MOVEs of a whole scan, one
   for every order that the engine holds, while it waits to send them.
   A scan waits only for the requeue port, while the order path and the
   queries that the scan's entry holds wait for the scan, so a requeue
   port that waits for either deadlocks.
#. At most four INSERT or MOVE ops go to one lane while its pass runs,
   its deferred phase included.
   A fifth waits in the partition's held-op register, and then any op for
   that lane, any second such op for the partition and any scan start wait
   behind it.
   Ops for other partitions are still taken.
   An op for the blocked partition waits in the intake's check register
   only when it finds that partition's five places full, the two of its
   input skid and the top's three for it.
   ``ord_ready`` then falls once the intake's two skid places behind it
   are taken, and stays low until the pass ends and the held op moves on.
   With every op for that partition, ``ord_ready`` falls once eight of them
   wait behind the held op.
#. A requeue of an order that the engine has cancelled is discarded.
   A requeue of an order whose requeue MOVE has not yet landed carries the
   price under the newer reference and ranks by the order's old sequence.
#. Every hazard answer is taken in the cycle in which it is presented.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - requests
     - outcome
   * - CANCEL and a scan's read of its slot
     - A CANCEL accepted before the scan's reference applies before the
       pass, so the order is not requeued. For one accepted after the
       reference, the specification's section Read pass gives the outcome,
       which for a deferred record its second read decides.
   * - CANCEL against a queued INSERT or MOVE that fills its slot
     - The trace-back of the lane slot rule applies, and the queued op is
       written dead.
   * - CANCEL against a held INSERT or MOVE of its lane
     - The cancel waits behind the held op, then applies with the
       trace-back.
   * - CANCEL of a slot that a queued MOVE vacates
     - The slot is dead in the projected state, so the cancel does nothing.
   * - INSERT or MOVE against a read pass of its lane
     - Queued and written after the pass, in arrival order. A fifth op is
       held as in the match engine rules.
   * - two ops for one lane
     - Applied in arrival order at the top, with rejections decided
       against the projected state.
   * - ops for different lanes
     - Independent. Their relative order of writing is free, except
       against scan starts.
   * - reference and op accepted in the same cycle
     - The op is ahead of the reference's scan start.
   * - op accepted after a reference
     - Written after that reference's pass in its lane. While the reference
       is still queued, the op waits in the intake, and ``ord_ready`` can
       fall as the specification's section Scan sequencing and figures
       states.
   * - reference and hazard query accepted in the same cycle
     - The query is not held by that reference's entry.
   * - query and the completion of a scan whose entry holds it
     - Held or not as the cycle rules of the specification's section
       Hazard table state. Either answer follows the completion of the
       holding scans' requeue.
   * - released query and a new answer in the same cycle
     - Separate slots. Slot 1 carries the released query and slot 0 the new
       one, both in that cycle.
   * - several queries released together
     - Slot 1 answers them one a cycle, oldest first.
   * - AXI write of ``NEXT_STAMP`` and requeues in flight
     - As the stamp rule in the specification's section Requeue and
       stamps states.
   * - AXI write of ``MAX_OFFSET`` and ops in flight
     - Ops accepted after the write response are checked against the new
       value. Ops accepted before it may be checked against either.
   * - AXI clearing write of ``REJECT_COUNT`` or ``PARITY_COUNT`` and new
       events in the same cycle
     - The clear applies first, so the register holds the events of that
       cycle.
   * - AXI clearing write of ``REJECT_INFO`` or ``PARITY_INFO`` and a new
       event in the same cycle
     - The clear applies first and the new event is latched.
   * - AXI read of a core register while the core updates it
     - The read samples the register at one ``core_clk`` edge between
       address acceptance and ``axi_rvalid``, so it returns the value
       before or after the update. Reads of two registers are not atomic.
   * - AXI write and read in the same cycle
     - Both are accepted. A read accepted after a write's response returns
       the written value, an earlier one either value.


Resets at the ports
===================

No port is ready while the logic behind it is in reset.
Every reset value is given in the register table.

Each reset input must be held low for at least its minimum length,
counted in rising edges of its own clock that sample it low.
The specification's section Resets derives these lengths.

.. list-table::
   :header-rows: 1

   * - input
     - minimum low
     - order
   * - ``core_rst_n`` of ``pre_top``
     - 7 ``core_clk`` cycles
     - at power-up, released at least one ``cfg_clk`` cycle after
       ``cfg_rst_n`` is asserted
   * - ``cfg_rst_n`` of ``pre_top``
     - 4 ``cfg_clk`` cycles
     - any
   * - ``core_rst_n`` of ``pre_part``
     - 4 ``core_clk`` cycles
     - any (the top holds it low for one cycle more than its own input)

Both resets may be asserted together, each for its own minimum.
After both domains have been reset once, either reset may come alone at
any time.

Core reset
----------

The readies and valids of the core ports (``ref_ready``, ``ord_ready``,
``hz_ready``, ``rq_valid`` and ``hz_ans_valid``) are low from 3 cycles
after ``core_rst_n`` falls until at least 5 cycles after it rises.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - port
     - behaviour
   * - ``ref_ready``, ``ord_ready``, ``hz_ready``
     - A transfer accepted before they fall is discarded with the rest of
       the core state. They rise in cycle x + 10, after the partitions have
       left reset, when the edge that ends cycle x is the first to sample
       ``core_rst_n`` high.
   * - ``rq_valid``, ``hz_ans_valid``
     - A requeue or answer due in the first 2 cycles after ``core_rst_n``
       falls may be presented or withdrawn. A requeue offered and not
       taken when they fall is withdrawn, and no other query accepted
       before the reset is answered.
   * - ``dn_ready``, ``up_valid``, ``up_error_valid``
     - Low while the partition is in reset.
   * - AXI4-Lite
     - Stays in service. Reads of core registers return their reset values
       and ``STATUS`` bit 8 reads 1. A write to a core register completes
       with OKAY and has no effect. A write taken (the later of address
       and data) at the last edge that samples ``core_rst_n`` low takes
       effect once, after the reset. ``MAX_OFFSET`` keeps its value.

The first transfer after a core reset sees empty lanes (tail 0, not
wrapped, all slots dead), so the first INSERT to a lane goes to slot 0.
It sees an empty hazard table and scan queue, ``NEXT_STAMP`` 0, and
``OFFSET_BOUND`` 0, so the first bands are exactly ``lo`` to ``hi`` until
an INSERT is accepted.
The match engine must clear its lane mirrors and drop its outstanding
queries.

Cfg reset
---------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - port
     - behaviour
   * - ``axi_awready``, ``axi_wready``, ``axi_arready``
     - Low from 3 ``cfg_clk`` cycles after ``cfg_rst_n`` falls until at
       least the cycle in which it rises, and high again in the first
       ``cfg_clk`` cycle after the synchronized cfg reset releases.
   * - ``axi_bvalid``, ``axi_rvalid``
     - Low over the same cycles as the readies. An access accepted and not
       completed gets no response. A core-register write already applied
       by the core keeps its effect, and one not yet applied is dropped.
   * - core ports
     - Keep running. ``MAX_OFFSET`` reads 32768 from the synchronized reset
       on, so every offset is accepted until software writes it again.
       ``OFFSET_BOUND`` and every band keep their width.

The first access after a cfg reset sees ``MAX_OFFSET`` at 0x08000 and the
core registers at their current values.

Both resets and transfers between the clocks
--------------------------------------------

With both resets, each port behaves as under its own reset, and the first
accesses see every reset value.
A core-register write passes from ``cfg_clk`` to ``core_clk`` as a
request and acknowledge.
A reset that lands in any cycle of that transfer leaves it either applied
once or not applied, never applied twice or after the reset.

.. list-table::
   :header-rows: 1

   * - reset lands
     - write
     - response
   * - cfg reset before the core applies the write
     - dropped
     - none
   * - cfg reset after the core applies the write
     - applied
     - none
   * - core reset before the core applies the write
     - no effect
     - OKAY
   * - core reset after the core applies the write
     - overwritten by the reset value
     - OKAY


Latencies
=========

The hazard answer cycles are the cycle rules in the specification's
section Hazard table, and the ready outputs after a core reset are given
above.
The broadcast latency, the lane's read pipeline and end-marker timing, and
so the value of ``SCAN_CYCLES`` for a given ring, are given in the
specification's sections Read pass and Scan sequencing and figures.

.. list-table::
   :header-rows: 1

   * - path
     - latency
   * - order op or reference accepted to the lane
     - not fixed, because of held ops, queued references and queued
       writes (the bound for a CANCEL is in the specification's section
       Read pass)
   * - AXI read address accepted in cycle t
     - ``axi_rvalid`` in cycle t + 2
   * - AXI write to ``NEXT_STAMP``, ``REJECT_COUNT``, ``REJECT_INFO``,
       ``PARITY_COUNT`` or ``PARITY_INFO`` to ``axi_bvalid``
     - not fixed, after the core's acknowledge
   * - AXI write to any other address, read-only and unmapped ones
       included, the later of address and data accepted in cycle t
     - ``axi_bvalid`` in cycle t + 2, when no response is pending


Registers
=========

The registers are 32 bits on a 12-bit byte address and decoded on bits
[11:2].
Every response is OKAY.
Unmapped addresses read 0 and ignore writes, and writes to read-only
registers are ignored.
A write to a read-write field applies the bytes whose strobe is set.
"Core" marks a register that lives in the core domain and is set to its
reset value by the core reset only.

.. list-table::
   :header-rows: 1
   :widths: 8 16 14 14 48

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x50524541 at four lanes
     - [31:8] 0x505245, [7:4] ``LANES``, [3:0] version 1
   * - 0x004
     - ``MAX_OFFSET``
     - RW
     - 0x00008000
     - [16:0] largest offset magnitude accepted, 32768 accepts every
       offset
   * - 0x008
     - ``NEXT_STAMP``
     - RW, core
     - 0
     - [31:0] next requeue stamp, modulo 2^32, read and written as the
       specification's section Requeue and stamps states
   * - 0x00C
     - ``OFFSET_BOUND``
     - RO, core
     - 0
     - [16:0] ``W``, the largest offset magnitude of an INSERT that passed
       the top's checks
   * - 0x010
     - ``STATUS``
     - RO, core
     - 0x100 in reset, 0 after
     - [3:0] hazard entries in use, [4] a scan start has left the scan
       queue and its scan has not completed, [7:5] held queries, [8] core
       in reset
   * - 0x014
     - ``LAST_TAG``
     - RO, core
     - 0
     - [23:0] tag of the last completed scan, [31] set once any scan has
       completed
   * - 0x018
     - ``SCAN_COUNT``
     - RO, core
     - 0
     - [31:0] completed scans, modulo 2^32
   * - 0x01C
     - ``REQUEUE_COUNT``
     - RO, core
     - 0
     - [31:0] orders taken on ``rq_``, modulo 2^32
   * - 0x020
     - ``REJECT_COUNT``
     - RO, WC, core
     - 0
     - [31:0] rejected ops, saturating, any write clears it, whatever its
       data and strobes
   * - 0x024
     - ``REJECT_INFO``
     - RO, W1C, core
     - 0
     - [31] valid, [11:8] reason, [7:6] op, [5:3] partition, [2:0] lane,
       writing 1 to bit 31 clears
   * - 0x028
     - ``PARITY_COUNT``
     - RO, WC, core
     - 0
     - [31:0] parity failures, saturating, any write clears it, whatever
       its data and strobes
   * - 0x02C
     - ``PARITY_INFO``
     - RO, W1C, core
     - 0
     - [31] valid, [17:16] bank mask, [13:11] partition, [10:8] lane, [7:0]
       slot, writing 1 to bit 31 clears
   * - 0x030
     - ``SCAN_CYCLES``
     - RO, core
     - 0
     - [15:0] cycles of the last completed scan, saturating, [31] a lane
       deferred records in it
   * - 0x034
     - ``SCAN_WAIT``
     - RO, core
     - 0
     - [15:0] queue wait of the last completed scan, saturating
   * - 0x038
     - ``SCAN_DRAIN``
     - RO, core
     - 0
     - [15:0] drain of the last completed scan, saturating

``REJECT_COUNT`` adds the count of every report, so a partition's report
of several events adds them all.
``PARITY_COUNT`` counts one event for each failing read, whichever banks
failed, from scan reads of live records and from MOVE sources.
``REJECT_INFO`` and ``PARITY_INFO`` latch the first event while their valid
bit is 0 and then keep it until it is cleared.
The top's own rejection reaches them one cycle after the op leaves the
order skid, and a partition's report when it arrives on ``up_``.
Of several events in one cycle, the top's own rejection is latched ahead of
partition reports, and a lower partition number ahead of a higher one.
An INFO clearing write takes effect only when its strobe for byte 3 is
set.
Bits not listed read 0.
