=====================
Minimum reset lengths
=====================

The minimum core reset of 16 ``core_clk`` cycles had been derived before
the partition downlink gained its input skid, dispatch register and lane
register.
Counted again from the RTL, from the edge that first samples the input low
to the edge that clears the last register, the core reset needs 7 cycles
and the cfg reset 4 ``cfg_clk`` cycles (was 8).
The specification's section Resets gives the stages.
The new downlink registers clear at the same edge as the rest of the
partition, and so do the read pipeline and the link handshake registers
that the old sum had counted one after another, because every valid bit
and token has a synchronous reset.

Runs
====

All runs are ``make reset-start`` on commit ``1636982`` (the bench of
``e1514e8``), with ``RESET_CORE_CYCLES`` or ``RESET_CFG_CYCLES`` set for the
shorter resets, which the bench takes as ``+core_reset_cycles`` and
``+cfg_reset_cycles``.
Each row is twelve runs: ``+test=reset_core``, ``reset_cfg`` and
``reset_both`` from the four-state start and from the random two-state
start states 1, 2 and 3 of ``pre_top``.

.. list-table::
   :header-rows: 1

   * - core_rst_n (core_clk cycles)
     - cfg_rst_n (cfg_clk cycles)
     - runs passed
   * - 7
     - 4
     - 12 of 12
   * - 6, 5, 4, 3
     - 4
     - 12 of 12 at each length
   * - 2
     - 4
     - 4 of 12
   * - 1
     - 4
     - 4 of 12
   * - 7
     - 3, 2
     - 12 of 12 at each length
   * - 7
     - 1
     - 8 of 12, every ``reset_cfg`` run fails

On the same commit, ``signoff run --only design,bench`` passed at both
levels (``PASS  bench  16 of 16 items passed`` for ``pre_top``, ``15 of
15`` for ``pre_part``), with every reset test at the minimum lengths, and
the four-state reset simulation passed on the RTL and on the routed
netlists of both levels at the same lengths.

A reset one cycle shorter than the minimum passes at both inputs, so the
design tolerates it.
The first failing lengths are 2 core cycles and 1 cfg cycle, which leaves a
margin of 4 core cycles (one of them the allowance for deferred lane state)
and 2 cfg cycles.

Core reset of 2 cycles
----------------------

The top's synchronized reset is then low at edges 3 and 4 only, and the
partitions clear their registers at edge 5.
At edge 5 the top is already out of reset and takes the partitions' old
outputs: unknown readies from the four-state start, and from random starts
error reports in the counters and requeues that belong to no scan::

    BENCH FAIL cycle 22 (15619): unknown handshake output: ref_ready x ord_ready 1 hz_ready 1 rq_valid x hz_ans_valid 00
    BENCH FAIL cycle 63 (45071): after both resets from the start state: register 020 reads 00000007, expected 00000000
    BENCH FAIL cycle 1061 (757465): requeue of handle 0000011a (scan 0) arrived before handle 00000103 seq 00000004 (scan 0), which is missing or out of order

Seeds 2 and 3 pass ``reset_core`` and ``reset_cfg`` at this length, because
their start states happen to leave the partitions' outputs idle.

Cfg reset of 1 cycle
--------------------

``cfg_regs`` clears the write request toggle at cfg edge 3, and the core's
acknowledge copy follows it at the next ``core_clk`` edge.
With a one-cycle reset the core already sees the synchronized cfg reset
released there, finds request and acknowledge apart and applies the last
core-register write again::

    BENCH FAIL cycle 3205 (2288459): after a cfg reset behind a core-register write: register 008 reads 00b00000, expected 00b00131

A write taken in the last cycle of a core reset
-----------------------------------------------

At a core reset of 3 cycles, the transfer cases of ``+test=reset_both``
first failed at offset 0: the NEXT_STAMP write that the bench had started
one cycle before the reset was taken at the last edge that sampled
``core_rst_n`` low, and the core applied it after the reset.
The interface had said that every write to a core register in a core reset
has no effect.
The interface now states that a write taken at that last edge takes effect
once after the reset, and the bench observes the write's acceptance and
expects exactly that, after which every length down to 3 passes.

Not checked
===========

* The power-up order rule (core reset released at least one ``cfg_clk``
  cycle after the cfg reset is asserted) rests on analysis.
  The start state that breaks it needs the AXI4-Lite slave to hold the
  address of a core register with address and data taken, which none of the
  random starts drew, and the bench cannot set it.
* The RTL's own assertions count a unit as reset after nine low edges, so
  none of them is judged in ``reset_cfg`` and ``reset_both``, and in
  ``reset_core`` only after its reset of 24 cycles.
* The shorter lengths ran on the RTL only.
  The netlists of both levels ran the four-state reset at the minimum
  lengths (``make reset-x`` with the routed netlists of the main build:
  pass), and the bench's gate-level runs belong to the full sign-off, which
  was not run here.
