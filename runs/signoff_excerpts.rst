=====================
Sign-off, excerpts
=====================

Short excerpts of ``signoff run --release`` in full on the routed levels,
the partition first, as ``make signoff SIGNOFF_FLAGS=--release`` ran them
on a clean clone of ``bbff5af`` (runs/clean_signoff.rst).
The figures in brackets are read from each run's report; the lines are
the runs' own.

pre_part
========

::

   PASS  lock         2 of 2 items passed
   PASS  slack        36 of 36 items passed (setup +12.2 ps at SS, hold +6.1 ps at FF, +9.4 ps at TT)
   PASS  clocks       10 of 10 items passed (port skew 10.0 ps against 35.7 ps, clock slew 38.7 ps)
   PASS  routing      6 of 6 items passed (0 violations, 0 of 62659 signal nets open)
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed (29 of 30, 17 of 20, the main bench alone)
   PASS  coverage     3 of 3 items passed (99.75% lines, 99.24% branches)
   PASS  power        3 of 3 items passed (32.3 mW at TT on the workload, 24.0 mW of it in eight macros)
   PASS  ir           2 of 2 items passed (0.33% against 0.5%, 2.33 mV at lanes[3].u_lane.u_bank0.u_macro)
   PASS  record       22 of 22 items passed
   SIGNOFF PASS pre_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

pre_top
=======

::

   PASS  lock         2 of 2 items passed
   PASS  slack        36 of 36 items passed (setup +17.7 ps at SS, hold +9.4 ps at FF, +16.4 ps at TT)
   PASS  clocks       16 of 16 items passed (port skew 20.3 ps against 35.7 ps, clock slew 23.3 ps)
   PASS  routing      6 of 6 items passed (0 violations, 0 of 82520 signal nets open)
   PASS  frozen       6 of 6 items passed (the ECO against the flow's routed DEF)
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed (26 of 30, 18 of 20, the main bench alone)
   PASS  coverage     3 of 3 items passed (99.86% lines, 99.09% branches)
   PASS  power        4 of 4 items passed (268.2 mW at TT on the workload, each partition at its own run's 32.31 mW)
   PASS  ir           2 of 2 items passed (1.70% against 2.5%, 11.9 mV at u_part1)
   PASS  levels       1 of 1 items passed
   PASS  goals        2 of 2 items passed (bench_scan_cycles 273 against 288, die 219,506 um2)
   PASS  record       23 of 23 items passed
   SIGNOFF PASS pre_top: 31 passed; not applicable: antenna, rebuilt, faults

The record itself was written by ``signoff run --record`` on the working
build of ``da03f28`` (``SIGNOFF PASS pre_part: 27 passed`` there).
The top's record run on that build was started before the partition's had
written its report, so its ``levels`` check failed and it counted the
partitions' power at zero; ``power``, ``ir`` and ``levels`` were then
recorded again alone and passed, and the top's other 28 checks had passed
in the full run.
