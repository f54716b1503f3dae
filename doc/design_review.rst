=========================
Margao-PRE design review
=========================

Two reviews of the plan, each by reviewers who had only the requirements
and the plan, found the cases below.
Each finding below has its failing case, its severity, the fix or the
reason for none, and the test or run that covers it.
Rows R1 to R12 come from the first review and rows S1 to S6 from the
second.
No target of the requirements was eased.

A finding is covered by a run of the top-level testbench (``+test=``), by
the ordering models (``make model``), by the CI floorplan check of the
placed design, or by a check of the sign-off command.
The last column says whether that run exists and covers the finding now,
or whether the finding remains open.
The fix planned for S5 has its own review in the section Deferred read
phase.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 27 23 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - With one or two orders per lane after a reset, the watermarks stop
       on unwritten and cancelled slots and the merge waits for end
       markers, so a scan takes about 315 cycles with the requeue idle.
     - high
     - The watermark follows every written slot, live or dead, at the
       pricing pipeline's exit. A lane reads from its oldest written slot
       and sends its end marker when no live slot lies ahead.
     - ``+test=priority`` (sparse, empty and partly cancelled lanes),
       ``+test=workload``, ``make model`` (empty lane)
     - covered
   * - R2
     - An order moved in one scan and stamped behind a later order is
       ranked ahead of it again in the next scan, because the merge still
       uses its arrival sequence.
     - high
     - The match engine moves each requeued order to a lane's tail with a
       MOVE carrying a new sequence. The window before the MOVE lands is
       stated in the specification.
     - ``+test=priority`` (two orders moved twice, a scan in the window)
     - covered
   * - R3
     - Eight held queries released together leave one a cycle over eight
       cycles while new queries also need answers, so the four-cycle bound
       is missed.
     - high
     - Two answer slots, slot 0 at a fixed latency for queries never held
       and slot 1 for released ones, with the held store cut to four.
     - ``+test=hazard`` (four released together, a query every cycle)
     - covered
   * - R4
     - A resting order in each lane's oldest slot with everything later
       cancelled makes every tail meet a live slot after one lap, and
       every insert is refused.
     - high
     - The match engine keeps each tail free by moving the blocking run
       forward one slot, newest first, with the lane rules mirrored
       exactly.
     - ``+test=priority`` (long-resting order, 300 later inserts)
     - covered
   * - R5
     - A lower ``MAX_OFFSET`` or a cfg reset narrows the band below a
       resting wide-offset order, so a query on its move is answered
       unheld. A low bound near price 0 wraps.
     - high
     - The band uses ``W``, the largest offset accepted since the last
       core reset, kept in the core domain, compared in 34-bit signed
       arithmetic.
     - ``+test=hazard`` (lowered ``MAX_OFFSET``, cfg reset, reference near
       price 0)
     - covered
   * - R6
     - A core reset while every root gate is closed reaches no gated flop,
       so rings and scan state survive, and the enables are unknown at
       power-up.
     - high
     - The reset is ORed into every gate enable, enable registers reset to
       open, and the minimum reset length counts them.
     - ``+test=reset_core``, ``+test=reset_both`` (random start state),
       and the four-state reset simulation from an unknown state
       (``make reset-x``), on the RTL and the routed netlists of both levels
     - covered
   * - R7
     - An insert refused for its offset leaves the tail where it was while
       the sender's mirror advances it, so later cancels in that lane name
       the wrong slot.
     - high
     - Every rejection depends only on the op, the registers and mirrored
       lane state, changes no lane state, and the first one is latched.
     - ``+test=errors`` (each rejection rule)
     - covered
   * - R8
     - A scan figure taken from acceptance includes the queue wait and the
       drain and reads 308 to 2,070 cycles without any stall.
     - high
     - ``scan_cycles`` runs from the scan start leaving the queue to the
       last end marker leaving a pricing pipeline, with wait and drain
       reported apart.
     - ``+test=workload`` (``FIGURE scan_cycles``, goal 288)
     - covered
   * - R9
     - Sign-off adds its macro figure to the macro's own Liberty power, so
       each macro counts near 6.9 mW and the top's IR share fails.
     - high
     - A run-time copy of the macro view without power tables and a macro
       figure of 3.0 mW, with the IR limit split 0.5% and 2.5% and a denser
       M8 and M9 mesh.
     - sign-off power and IR checks at both levels: the routed partition
       reads 24.06 mW for its eight macros and 0.33% of drop
     - covered
   * - R10
     - An insert for a lane in its pass blocks the downlink, and a cancel
       for another lane waits about 250 cycles, so its order is requeued.
     - medium
     - Each lane queues four ops, and the held-op register lets cancels
       and scan starts for other lanes pass.
     - ``+test=priority`` (cancels past held ops, scan start after held
       inserts), ``+test=random``
     - covered
   * - R11
     - A record with an upset in its limit word is skipped by every scan
       and rests at a stale price with only a count to show.
     - medium
     - The first failing read latches partition, lane and slot in
       ``PARITY_INFO``.
     - ``+test=errors`` (upsets through the macro model's fault hook)
     - covered
   * - R12
     - Rows of about 4 um between partitions lie beyond the well-tap rule
       and fail the early check on the top.
     - low
     - Channels carry routes only and the top's cells sit in the spine.
     - CI floorplan check at both levels (no rows outside the spine), and
       the tap rule of the early sign-off run, which passes at both levels
     - covered
   * - S1
     - A CANCEL that passes the held INSERT or MOVE which fills its slot
       clears nothing, and the order comes back live after the write.
     - high
     - Any op for the held op's lane waits behind it, and a CANCEL traces
       back through queued MOVEs and marks the op that fills its slot
       dead.
     - ``+test=priority`` (cancels against held ops), ``+test=random``
     - covered
   * - S2
     - Stamps still waiting on the requeue port can equal sequences that
       the match engine has just given to new inserts, which breaks ring
       order.
     - high
     - Ring sequences come only from the match engine's counter when it
       sends the op, requeue MOVEs in requeue order. Stamps order the
       requeue stream only.
     - ``+test=random``, ``+test=priority`` (two orders moved twice)
     - covered
   * - S3
     - A scan start passes an INSERT held for a busy lane that was
       accepted before the reference, so that order misses the change.
     - high
     - A scan start waits behind the held op, and each lane queues the
       scan start behind earlier ops. An op accepted in the reference's
       cycle is ahead of its scan.
     - ``+test=priority`` (scan start after held inserts)
     - covered
   * - S4
     - A scan with more moved orders than the match engine can hold stops
       the requeue port, the scan stalls, held ops block the order path,
       and the engine cannot send the MOVEs that would free it.
     - high
     - Interface rule: ``rq_ready`` never depends on ``ord_ready`` and the
       engine holds a whole scan's MOVEs, one for every order in the
       engine.
     - ``+test=backpressure``, ``make model`` (deadlock)
     - covered
   * - S5
     - After MOVEs separate the lanes' sequence ranges, a lane whose
       sequences lie above every other lane's waits for their watermarks
       and stalls with the requeue idle, up to about twice the read
       length.
     - medium
     - A lane defers moved records that find its output FIFO full and
       reads them again after its pass, as the section Deferred read
       phase below describes.
     - ``+test=priority`` (separated sequence ranges: 200 slots a lane
       read in 200 cycles plus fill, ``SCAN_CYCLES`` 213 with the
       deferral flag at commit 09b5fba, every deferred order read again
       one a cycle)
     - covered
   * - S6
     - A MOVE of a record that fails parity writes fresh parity, so the
       corrupted record becomes valid and is priced from bad fields.
     - high
     - The copy keeps the failing bank's parity wrong, and the MOVE
       reports a parity failure of the source slot.
     - ``+test=errors`` (MOVE of a corrupted record)
     - covered


Deferred read phase
===================

To remove the stall of S5, a lane is planned to read every slot once
without waiting for its output FIFO.
A moved record that finds the FIFO full, and every moved record after it
in the pass, is marked in a per-slot deferred bit, the watermark stays
below it, and the lane reads the marked slots again after its last read,
before its end marker.
The rows below were found in that plan.
The change is built, and the last two columns give the run that covers
each row on its RTL and whether the row is closed.
Cycle counts and areas in the rows are worked out from the plan and the
present RTL, in which a read issued in cycle c leaves the pricing
pipeline in cycle c + 5, and come from no simulation or flow run.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 27 23 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - D1
     - Two lanes of one node hold interleaved sequences and every record
       moves. Both FIFOs fill about 20 cycles into the pass, both lanes
       defer the rest and freeze their watermarks, and the requeue port is
       idle from about cycle 35 to 270. The scan completes near 750 cycles
       where a stalling lane completes near 530, with ``SCAN_CYCLES`` at
       269 and no flag.
     - high
     - Before its first deferral, a lane with a full FIFO stalls as now
       while the requeue port is backing up, and defers only when a
       registered requeue-busy bit from the top has been clear for enough
       cycles to cover the merge tree. After the first deferral reads
       never wait. Requeue stalls keep a flag of their own.
     - ``+test=priority`` (interleaved lanes deferring in every
       partition, full rings), ``+test=backpressure`` (a deferring
       scan with the requeue port stopped)
     - open, since the fix was not built: the specification's section
       Limits of the deferred phase states the cost, and no test bounds
       the completion
   * - D2
     - In S5 the sequence wait is inherent to time priority, so the scan
       completes and its hazard entry closes no sooner, yet
       ``SCAN_CYCLES`` reads about 269. The phase is counted in neither
       ``SCAN_CYCLES`` nor ``SCAN_DRAIN``, and ``scan_cycles`` can no
       longer exceed 285.
     - medium
     - The end marker also carries the lane's phase length, merged as the
       largest, reported in ``SCAN_CYCLES`` bits [30:16]. Bit 31 means a
       lane deferred. The workload run also prints each scan's completion
       against a stated bound, and the specification's section Limits of
       the deferred phase keeps the sequence wait and the hazard hold.
     - ``+test=priority`` (pass length and deferral flag of S5),
       ``+test=workload`` (``FIGURE scan_cycles`` over every scan, a
       scan over 288 cycles fails)
     - open for the phase figure, which was not built, and covered for
       the flag and the pass length
   * - D3
     - The last main read is issued in cycle L and the marker in L + 1,
       since nothing is deferred yet. The FIFO fills at the exit of the
       read of L - 2, so that record is deferred in L + 3 and the marker,
       leaving in L + 6, closes the stream ahead of it.
     - high
     - The marker is issued in L + 1 only with a reserved FIFO place for
       itself and for every main read still in the pipeline. Otherwise
       the lane chooses between the marker and the phase when the last
       main read has left.
     - ``+test=priority`` (the last one to eight orders moved, so that
       the FIFO fills at each of the last exits), the reference
       model's check that no order follows its scan's end marker
     - covered
   * - D4
     - A phase credit returns in 7 cycles (issue c, push c + 5, pop
       c + 6, issue c + 7), so the planned depth of 6 gives 6 reads in 7
       cycles. Main-pass pushes reserve nothing, so the present credit
       update overcounts after a main pass.
     - medium
     - ``LANE_FIFO_DEPTH`` stays 8, derived in the specification from the
       7-cycle loop. Credits are loaded with the free places when the
       phase or the marker starts, and count only phase reads and the
       marker.
     - the testbench's read check at the record macros in every run,
       ``+test=priority`` (deferred reads one a cycle in S5, full
       rings and every lane of every partition), the RTL's place
       assertions
     - covered, with six places counted as the specification derives
   * - D5
     - 1,024 deferred flops and the walker bring ``pre_part`` from 12,345
       flops to about 13,000 or more, over 400 a chain at 32 chains.
     - high
     - ``PART_CHAINS`` rises to 34, with the scan ports of both levels and
       the partition pin plan updated.
     - scan shift simulation through every chain, CI scan check
       (longest chain at most 400)
     - fix built (34 chains), the runs are not recorded here
   * - D6
     - The deferred flops (373 um2 as scan flops), their set and clear
       logic and the walker take about 650 to 750 um2 a partition, which
       raises routed utilization from 70.6% to about 73 to 74% in the
       frozen outline.
     - medium
     - Trial synthesis and placement of ``pre_part`` before the change
       lands, with the figures in the specification's sizes table. Set
       and clear share the slot decodes of the live bits.
     - CI flow of ``pre_part`` through detailed routing, floorplan
       check, early sign-off run
     - open, synthesis figures only in the specification's section
       Sizes and margins
   * - D7
     - Deferred slots one per 16-slot group cost a group-summary walker a
       cycle at each crossing. A bit cleared at the exit of its read is
       found again while the read is in flight. A wrapped ring with tail
       200 has deferred slots from 250 through 255 to 10.
     - medium
     - The specification fixes the walker: bit cleared at issue, a
       registered group summary with the next group found a cycle ahead,
       a walk upward modulo 256 from the first deferred slot, one start
       cycle and one cycle a slot.
     - ``+test=priority`` (one moved order a group, moved orders in
       every other group, full rings deferring across slot 0 with
       sequences wrapping past 2^32), the read check
     - covered
   * - D8
     - The last deferred records are cancelled during the phase, and the
       watermark, raised only by sent records, holds other lanes' orders
       until the end marker.
     - low
     - In the phase the watermark follows every re-read slot with good
       parity, live or dead, as in the main pass. An assertion shows the
       watermark known at the first deferral.
     - ``+test=priority`` (full rings, with the last three deferred
       orders and one in the middle cancelled during the phase and one
       in the main pass after its deferral)
     - covered for the dropped orders, while the effect of the
       watermark on other lanes is not measured
   * - D9
     - A CANCEL reaching the lane in the exit cycle of a re-read does not
       drop the record and one a cycle earlier does. A record that passed
       parity in the main pass can fail on its re-read.
     - low
     - The specification's section Read pass names the re-read as the
       deciding read for cancels and parity. A record that fails in the
       main pass is never deferred, so it is reported once.
     - ``+test=priority`` (a cancel accepted in each of four cycles
       around a second read, dropped when accepted six cycles or more
       before the read that the macro shows and requeued from five,
       and a parity failure between the two reads in S5)
     - covered
   * - D10
     - A core reset in the phase, with the deferred bits behind a closed
       gate that the reset does not open, leaves bits set, and the next
       pass reads slots of the emptied ring again.
     - low
     - The phase is a pass state that keeps the lane busy. A gate over
       the bits has the reset in its enable and is closed whenever the
       lane gate is. Bits and walker reset, and are asserted clear at pass
       start.
     - ``+test=priority`` (core reset during the phase, then the same
       rings deferring again with no read beyond their own deferred
       orders)
     - covered by the testbench, while ``make reset-x`` and the
       clock-gate bench were not run on this case
   * - D11
     - The S5 lane receives its own requeue MOVEs during the phase. The
       fifth waits in the held-op register and ``ord_ready`` falls until
       the end marker, as during the present stall.
     - low
     - None, the phase waits only for the requeue port. The
       specification's section Limits of the deferred phase states it.
     - ``+test=priority`` (S5 with the requeue MOVEs of the lane sent
       at once, its queue full and order ops waiting on ``ord_ready``,
       and a second reference queued during the phase)
     - covered
   * - D12
     - The FIFO is empty at every pass start, so a pass cannot defer all
       256 slots or its first moved record, and tests of these cannot be
       built.
     - low
     - The largest reachable case replaces them, with 256 moved records
       in the upper lane of S5.
     - ``+test=priority`` (full rings with 256 moved orders in the
       upper lane, every one from its first deferral on read again)
     - covered
   * - D13
     - D3 and D4 are cycle faults that the message-level ordering model
       cannot show.
     - medium
     - The merge node model gains the defer rule, the frozen watermark,
       the credited phase and the marker choice at two lanes, four slots
       and a FIFO depth of 2, and checks order and deadlock.
     - ``make model`` (the message model with the deferred phase,
       figures in the specification's section Ordering models)
     - covered by the model runs recorded there, not run again with
       this testbench
