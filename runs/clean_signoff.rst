=================================
Sign-off from a clean checkout
=================================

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
