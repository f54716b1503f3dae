=================================
Sign-off from a clean checkout
=================================

The test command on a clean clone of ``e084d78``
================================================

``make ci``, the README's test command, was run as a whole on a fresh
clone of ``e084d78`` with ``build/`` linked to an empty folder and an
empty ``HOME``, while sign-off runs and layouts of the working build ran
beside it.
It took 146 minutes (8,764 s wall clock), and its last lines were::

   listed misses: equiv_pre_part
   46 passed, 0 failed

The longest steps were the top's routed sign-off checks (1,911 s), the
partition's (1,134 s), the top's mutants (1,049 s), the flow (703 s) and
the idle power bench and its fault (636 s and 560 s).
The commit after it, ``38581a9``, changed ``reset_sync`` and with it the
top's layout.
On that build the steps that the record runs do not cover were run one by
one, with the same make targets and sign-off options: all passed but
``equiv_pre_part`` and ``handoff_timing``, the two misses listed in
``signoff/pending``; the whole command was not run again.

At the release bars, on a clean clone of ``bbff5af``
=====================================================

``make signoff SIGNOFF_FLAGS=--release`` was run as one command on a fresh
clone of ``bbff5af`` beside the locked limits, with ``build/`` linked to an
empty folder, at the default of 8 threads, with no other build or
sign-off run beside it.
It synthesized and laid out both levels to GDS, the top after its timing
ECO, ran ``signoff run --release`` in full at each level, the partition
first, against the recorded figures in ``runs/signoff.csv`` and the locked
limits, and then the project's own scripts.
It took 79.7 minutes (4,783 s wall clock, 51,265 s of CPU), and its log
shows no failed step (its exit status was not captured).

Verdicts::

   SIGNOFF PASS pre_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pre_top: 31 passed; not applicable: antenna, rebuilt, faults

Both runs compared the lock (``lock`` 2 of 2) and the record (22 of 22 and
23 of 23 figures), and counted mutants with the main bench alone: 29 of
30 and 17 of 20 in the partition, 26 of 30 and 18 of 20 in the top.

The own scripts, in the order that ``make signoff`` runs them::

   scan shift pre_part build/pre_part/final/pre_part.v: 34 chains, 12,873 flops, longest 379, 21 inverting, 0 wrong, PASS
   scan shift pre_top build/pre_top/final/pre_top.v: 312 chains, 116,735 flops, longest 379, 195 inverting, 0 wrong, PASS
   reset x: pre_part and pre_top, RTL and build/pre_part/final/pre_part.v build/pre_top/final/pre_top.v, 17 control outputs, none unknown after reset, PASS
   reset start: 12 runs of reset_core reset_cfg reset_both from the four-state start and seeds 1 2 3, PASS
   flat-timing: func mode, setup 10.7 ps at ss and 156.7 at ff, hold 7.9 ps at ff and 19.9 at ss, across partition pins setup 25.6 and hold 31.2 ps, propagated clocks: PASS
   flat-timing: shift mode, setup 567.9 ps at ss and 635.2 at ff, hold 7.9 ps at ff and 19.9 at ss, across partition pins setup 6525.1 and hold 31.2 ps, propagated clocks: PASS
   skew: partition 38.0 ps (u_part0 core_clk) at ss and 25.2 at ff against 60, hierarchy 49.4 ps (hierarchy core_clk) at ss and 33.3 at ff against 120, 64 macros ahead of their lanes by 33.6 to 36.1 ps at ss against 35 +- 10 (13.3 to 14.5 at ff), mean core_clk arrival 547.5 ps at the top's registers and 538.9 ps at the partitions' flops: PASS
   slvt-share: pre_part 17.8% (10950 of 61549 cells), pre_top 12.4% (9952 of 80181 cells) against 28% at most: PASS
   gating-share: pre_part 100.0% (12871 of 12873 flops), pre_top 97.7% (13447 of 13759 flops) behind a clock gate, against 90% at least: PASS
   idle-power: standard cells 15.70 mW idle (1428 ns) against 131.90 mW under the workload (4373 ns), 11.9% against 15%: PASS
   utilization: pre_part 62.5% start, 64.6% placed, 71.4% routed; pre_top 29.5% start, 31.6% placed, 43.7% routed, the partition's start against 62% within 2 points: PASS
   scan port paths: 312 ports, 312 ends, each a scan flop's SI or a partition's scan_in, PASS

Every figure equals that of the working build of ``da03f28`` (runs
part-f-closeA and top-f-closeA-d).
On the same clone ``make handoff`` built every view in 39 s and ``make
handoff-check`` passed in 38 s: the top's model agreed with the routed top
within 1.2 ps as written and 7.0 ps with the drivers over 5,000 slacks
(bounds 2 and 20 ps), the partition's within 0.5 and 2.0 ps over 2,960;
both abstracts matched their DEFs; and the views held 64
``fakeram_256x64`` and no 256x128 name.

``make signoff`` does not run the equivalence checks of the project's own,
which CI runs.
``make equiv-part`` on this clone, after the run, reported a difference
and no proof, as on the working build (``signoff/pending``,
``equiv_pre_part``); ``make equiv-top`` proved the top on the working
build of ``da03f28`` and was not run on this clone.

At the default bars, on a clean clone of ``0cf3fda``
=====================================================

``make signoff`` was run as one command on a fresh clone of ``0cf3fda``,
with ``build/`` linked to an empty folder, at the default of 8 threads.
It synthesized and laid out both levels to GDS, the top after its timing
ECO, ran ``signoff run`` in full at each level against the recorded
figures in ``runs/signoff.csv``, and then the project's own scripts.
The run took 90.2 minutes (5,410 s wall clock, 54,047 s of CPU).
A trial build at 6 threads and its analysis ran beside it for its first
35 minutes, and nothing after that.

Verdicts::

   SIGNOFF PASS pre_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pre_top: 30 passed; not applicable: lock, antenna, rebuilt, faults

The own scripts, in the order that ``make signoff`` runs them::

   scan shift pre_part build/pre_part/final/pre_part.v: 34 chains, 12,873 flops, longest 379, 21 inverting, 0 wrong, PASS
   scan shift pre_top build/pre_top/final/pre_top.v: 312 chains, 116,718 flops, longest 379, 178 inverting, 0 wrong, PASS
   reset x: pre_part and pre_top, RTL and build/pre_part/final/pre_part.v build/pre_top/final/pre_top.v, 17 control outputs, none unknown after reset, PASS
   reset start: 12 runs of reset_core reset_cfg reset_both from the four-state start and seeds 1 2 3, PASS
   flat-timing: func mode, setup 6.9 ps at ss and 148.9 at ff, hold 4.8 ps at ff and 9.2 at ss, across partition pins setup 25.8 and hold 25.5 ps, propagated clocks: PASS
   flat-timing: shift mode, setup 580.9 ps at ss and 643.1 at ff, hold 4.8 ps at ff and 9.2 at ss, across partition pins setup 6449.9 and hold 15.4 ps, propagated clocks: PASS
   skew: partition 105.5 ps (u_part5 core_clk) at ss and 53.5 at ff against 60, hierarchy 138.2 ps (hierarchy core_clk) at ss and 88.1 at ff against 120, ... FAIL
   slvt-share: pre_part 14.8% (9134 of 61521 cells), pre_top 9.3% (7657 of 82402 cells) against 28% at most: PASS
   gating-share: pre_part 100.0% (12871 of 12873 flops), pre_top 97.9% (13447 of 13742 flops) behind a clock gate, against 90% at least: PASS
   idle-power: standard cells 15.07 mW idle (1428 ns) against 126.91 mW under the workload (4373 ns), 11.9% against 15%: PASS
   utilization: pre_part 66.5% start, 68.8% placed, 74.2% routed; pre_top 29.6% start, 31.8% placed, 44.4% routed, the partition's start against 62% within 2 points: FAIL
   scan port paths: 312 ports, 312 ends, each a scan flop's SI or a partition's scan_in, PASS

The command therefore ended with status 2.
The two failures are the misses listed in ``signoff/pending`` (the
partition's and the hierarchy's skew, the partition's start utilization),
with the same figures as on the working build of ``4299ceb``.
Every figure above equals that build's but one, the top's placed
utilization (31.8% here, 31.6% there), whose cause was not looked into;
the sign-off figures matched the record within its tolerances.
The design is not signed off.

Not covered by this run: the floorplan check (``make floorplan-check``, in
CI, where it fails on the same utilization).

Hand-off views on the same clone
================================

``make handoff`` then built every view of both levels from that build in
61.3 s, and ``make handoff-check`` passed in 51.2 s::

   handoff-timing: pre_part: 2960 slacks compared at ss and ff, largest difference 0.8 ps as written (bound 2.0) and 2.2 ps with the drivers (bound 20.0): PASS
   handoff-timing: pre_top: 5000 slacks compared at ss and ff, largest difference 1.3 ps as written (bound 2.0) and 10.5 ps with the drivers (bound 20.0): PASS
   handoff-abstract: pre_part sides: 372 south: PASS
   handoff-abstract: pre_top sides: 168 east, 106 north, 629 south, 300 west: PASS
   handoff-macros: engine: 64 fakeram_256x64 by the netlists and 64 by the layout, 16 other views without a 256x128 name: PASS

Release runs on the same clone
==============================

``signoff run --release`` on the partition compared every recorded figure
(``record``: 22 of 22 items) and passed::

   SIGNOFF PASS pre_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The clone stands apart from the limits' master copy, so ``lock`` had nothing
to compare there; on the working tree the same run counts it as a 29th
check.
The first release run of the top went beside the partition's and the
hand-off build, and was killed by the kernel for memory after 473 s
(exit 137), without a verdict.
It was run again alone, at 12 cores.
The second release run of the top had passed the 26 checks that it had
finished (placement, size, structure, design, grid, equiv, macros,
parasitics, electrical, crossings, slack, corners, frozen, coverage, bench,
rtl, routing, power, gatesim, lvs, ir, exceptions, constrained, clocks, sdc
and mutants) after 1,505 s, when the work stopped with DRC, the goals and
the record comparison still to come, so it has no verdict.
A third release run of the top, alone at 12 cores on the same clone and
build, reached its verdict after 2,770.5 s (15.2 GB at its peak), the
record comparison passing 23 of 23 items::

   SIGNOFF PASS pre_top: 30 passed; not applicable: lock, antenna, rebuilt, faults

Its figures: setup slack +8.8 ps, hold +7.1 ps, 61,494 timed endpoints,
``bench_scan_cycles`` 273, die area 2.1951e5 um2 as printed, power
261.44 mW.
Both levels therefore pass ``signoff run --release`` on the clean build of
``0cf3fda``; the design is still not signed off, since the project's own
skew and utilization targets are missed (``signoff/pending``).
