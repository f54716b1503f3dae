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
S5 is open as a known limit.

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
     - None, a known limit. The scan's stall flag is set and it is left
       out of ``scan_cycles``. A per-slot moved bit with a second read was
       proposed and is not built.
     - ``+test=priority`` (separated sequence ranges, with the stall flag
       and ``SCAN_CYCLES`` given in the specification's section
       Limitation)
     - open, known limit
   * - S6
     - A MOVE of a record that fails parity writes fresh parity, so the
       corrupted record becomes valid and is priced from bad fields.
     - high
     - The copy keeps the failing bank's parity wrong, and the MOVE
       reports a parity failure of the source slot.
     - ``+test=errors`` (MOVE of a corrupted record)
     - covered
