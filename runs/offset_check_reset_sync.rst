=====================================================
Offset check at acceptance, and one reset per domain
=====================================================

Cause
=====

Two faults of the top's own logic were found once both levels had been
laid out.

The intake made the offset check (code 6) of an INSERT in either skid slot
again in every cycle, against its live copy of ``MAX_OFFSET``, and
``OFFSET_BOUND`` (W) counted the INSERT only in a cycle in which it passed.
An INSERT that failed on acceptance and passed after a write or a cfg reset
had raised ``MAX_OFFSET`` entered W only then, after references accepted
behind it had opened their hazard entries and queries at its new price had
been judged with the smaller W.
In the bench's case a query at 101667 was answered not held in cycle 3201,
and scan 14 requeued the order from 101657 to 101667 in cycle 4004.

``reset_sync`` sampled the asynchronous pin with two first flops, one for
the logic chain and one for the port chain.
Where the two resolve apart at a release near an edge, the AXI4-Lite
readies rose one ``cfg_clk`` cycle before ``cfg_regs`` left reset, and an
access taken in that cycle was cleared with the slave and never answered.

Changes
=======

1. Each skid slot keeps the intake's ``MAX_OFFSET`` copy of its op's
   acceptance (``rtl/top/intake.sv``), so an INSERT's check and its count
   in W are decided once, in the cycle after acceptance (34 flops more,
   the two 17-bit slot copies).
2. ``reset_sync`` is one chain of two flops, and the port handshakes take
   its output, the logic's reset, instead of a copy of their own
   (``rtl/common/reset_sync.sv``, two flops less in each instance).
   The first version of the mend took the port copy from the logic
   chain's first flop; sign-off's crossing check then failed it, because
   a synchronizer's first flop must feed one flop and nothing else, so
   that a metastable sample cannot resolve apart in two places
   (top-f-mend-b: "stage 1 of 2 (u_cfg_reset.stage) must feed one
   flip-flop of its own clock and nothing else").
3. The bench's ``+test=hazard`` run gains the case in two variants, a
   write of ``MAX_OFFSET`` to 3000 with an offset of +1657 and a 4-cycle
   cfg reset with an offset of -2710, each with the INSERT held in the
   skid behind a queued reference while ``MAX_OFFSET`` rises.
   The reference model checks at every requeue that no query on the
   order's move, accepted after the scan's reference, was answered not
   held before it.
   The model also judges every query accepted after an INSERT's cycle
   with the W that counts that INSERT, as the specification's section
   Hazard table now states, where it had allowed either W for 12 cycles,
   and the hazard run sends queries in each of the four cycles after an
   INSERT that raises W.
   A copy of the RTL whose W reached the hazard table two cycles late
   passed the earlier bench and fails that step ("query b8 (price 23063)
   should be held by scan 18, answered on slot 0"); the copy was not
   committed.
   A second bench, ``pre_reset_sync_tb``, releases each reset with AXI4-Lite
   transfers waiting and forces the logic chain's first flop to 0 for the
   release edge, as when the two flops on the pin resolve apart.
4. The top's timing ECO gives the buffers of an end that still misses
   setup after its last repair the strongest size of their threshold
   voltage (``flow/scripts/top_eco.tcl``).

Tests before and after
======================

Each test was run on the RTL before the mends (commit ``05fbbd2``) and
after them, in Verilator as sign-off builds the benches and in the
simulator.

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - ``pre_tb +test=hazard``
     - ``BENCH FAIL``: "query 21 at 101667 was answered on slot 0 in cycle
       3201, but scan 14 (reference in cycle 3182) requeued handle
       00000463 from 101657 to 101667 in cycle 4004"; the cfg reset
       variant fails the same way (query 22 at 97300, requeued in cycle
       5606)
     - ``BENCH PASS``; both INSERTs are rejected with code 6 and the
       queries are answered on slot 0
   * - ``pre_reset_sync_tb +test=cfg``
     - ``BENCH FAIL``, 6 errors: "an AXI ready is high while the cfg logic
       is in reset", "AXI write taken in cfg cycle 44 has no response
       after 8 cycles", ``MAX_OFFSET`` reads 00008000 and not the written
       00000321, and the read taken at the release gets no data
     - ``BENCH PASS``
   * - ``pre_reset_sync_tb +test=core``
     - ``BENCH PASS``: the core ports also wait for their registered open
       state, so an early port copy opens none of them
     - ``BENCH PASS``

The mutant runs read a netlist without the design's hierarchy, in which
the second bench cannot name the flop that it forces, so ``reset_sync`` is
kept out of the mutant draw (``[[mutants.keep]]`` in
``signoff/pre_top.toml``); the first mutant run without it could not build
that bench.

Runs
====

Both levels were built from the sources at eight threads on this machine.
The partition built with the mends equals the partition of ``05fbbd2``
built here byte for byte (DEF and views), since the partition holds no
``reset_sync``, and the top of ``05fbbd2`` rebuilt here gave the recorded
sign-off slack of top-f-closeA-d (top-f-base: setup +17.7 ps at SS, hold
+9.4 ps at FF).

.. list-table::
   :header-rows: 1

   * - run
     - RTL and flow
     - flow setup after the ECO
     - sign-off setup SS
     - sign-off hold FF
   * - top-f-base
     - ``05fbbd2``
     - not read
     - +17.7 ps
     - +9.4 ps
   * - top-f-mend
     - both mends, the port copy of ``reset_sync`` from its first flop,
       ECO as before
     - -75.8 ps
     - -86.7 ps, one end, ``ref_data[136]`` into
       ``u_intake.ref_hold[136]``
     - +3.2 ps
   * - top-f-mend-b
     - as top-f-mend, ECO with change 4
     - +13.7 ps
     - +16.8 ps; crossings failed at both ``reset_sync``
     - +3.4 ps
   * - top-f-mend-c
     - ``reset_sync`` as in change 2, ECO with change 4
     - +25.4 ps
     - +23.4 ps; crossings passed
     - +7.3 ps

The netlist of top-f-mend placed differently from top-f-base, and its
failing end lies 468 um from its west port.
Before the ECO the flow read that path within a few ps of meeting.
The ECO's hold repair then added 13,950 buffers (7,799 on top-f-base),
and the slew repair that follows it split two wires of that path, which
took it to -81 ps on the flow's own reading.
The setup repair after it set the end apart as far behind all others and
left it.
Its five buffers, BUFx2 and BUFx3 each driving about 120 um, took BUFx12f
in top-f-mend-b, and the path gained about 100 ps.
On top-f-mend-c, with one flop less in each synchronizer, the layout
differs again and no end missed setup after the ECO's repair, so the new
step changed no buffer.

The top's figures before the changes (the record of the build of
``da03f28``, which top-f-base repeats) and after them (top-f-mend-c):

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - sign-off setup, SS
     - +17.7 ps
     - +23.4 ps
   * - sign-off hold, FF
     - +9.4 ps
     - +7.3 ps
   * - flat setup at SS, hold at FF
     - +10.7 ps, +7.9 ps
     - +10.7 ps, +7.9 ps
   * - hierarchy skew, SS and FF
     - 49.4 ps, 33.3 ps
     - 50.6 ps, 38.6 ps
   * - synthesized cells and flops of the top
     - 38,851, 13,759
     - 38,824, 13,789
   * - hold buffers of the ECO
     - 7,799
     - 8,024
   * - top utilization at start, placed, routed
     - 29.5%, 31.6%, 43.7%
     - 29.6%, 31.8%, 43.9%
   * - SLVT share of the top
     - 12.4%
     - 11.7%
   * - idle over workload power
     - 11.9%
     - 11.0%
   * - engine power, top IR drop
     - 268.2 mW, 1.70%
     - 268.1 mW, 1.71%
   * - mutants by the main bench alone
     - 26 of 30, 18 of 20 (clean run of ``bbff5af``)
     - 26 of 30, 18 of 20

The top's output paths from the port readies now start at the reset
synchronizer's output, which also drives the logic's reset; the worst is
``ord_ready`` at +79.0 ps at SS (sign-off slack).

Not run or open
===============

* The hand-off timing check fails on the top's model of top-f-mend-c: it
  gives ``axi_arvalid`` 7.5 ps less hold slack at SS than the routed top,
  against a bound of 2 ps; it stands in ``signoff/pending`` and its cause
  has not been found.
* The top's full sign-off on ``38581a9`` failed ``levels`` because it read
  the partition's report of ``e084d78``; after the partition's own run on
  ``38581a9`` passed, ``levels``, ``power`` and ``ir`` of the top were run
  again and passed, and the top's full run was not repeated.
* The bench's model accepts the second legal outcome (the INSERT taken,
  and the query held by reference C's entry), but neither RTL produces it,
  so that branch of the model has not been exercised.
