=====================
Sign-off, excerpts
=====================

Short excerpts of ``signoff run --record`` in full on the routed levels of
the working build of ``38581a9``, the partition first.
The figures in brackets are read from each run's report; the lines are
the runs' own.

pre_part
========

::

   PASS  lock         2 of 2 items passed
   PASS  slack        36 of 36 items passed (setup +12.2 ps at SS, hold +6.1 ps at FF, +9.4 ps at TT)
   PASS  clocks       10 of 10 items passed (port skew 10.0 ps against 35.7 ps)
   PASS  routing      6 of 6 items passed (0 violations)
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed (29 of 30, 17 of 20)
   PASS  coverage     3 of 3 items passed (99.75% lines, 99.24% branches)
   PASS  power        3 of 3 items passed (32.3 mW at TT on the workload, 24.0 mW of it in eight macros)
   PASS  ir           2 of 2 items passed (0.33% against 0.5%, 2.33 mV)
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pre_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

pre_top
=======

::

   PASS  lock         2 of 2 items passed
   PASS  crossings    3 of 3 items passed
   PASS  slack        36 of 36 items passed (setup +23.4 ps at SS, hold +7.3 ps at FF, +11.1 ps at TT)
   PASS  clocks       16 of 16 items passed (port skew 11.6 ps against 35.7 ps at SS)
   PASS  routing      6 of 6 items passed (0 violations, 0 of 83430 signal nets open)
   PASS  frozen       6 of 6 items passed (the ECO against the flow's routed DEF)
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed (13789 of 13789 registers)
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      3 of 3 items passed (27 of 30, 18 of 20; 26 of 30 by the main bench alone)
   PASS  coverage     3 of 3 items passed (99.86% lines, 99.09% branches)
   PASS  power        4 of 4 items passed (268.1 mW at TT on the workload, each partition at its own run's 32.31 mW)
   PASS  ir           2 of 2 items passed (1.71% against 2.5%, 11.9 mV at u_part1)
   FAIL  levels       0 of 1 items passed
           fail pre_part: build/signoff/pre_part/report.json says PASS, but changed since: rtl/common/reset_sync.sv
   PASS  goals        2 of 2 items passed (bench_scan_cycles 273 against 288, die 219,506 um2)
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL pre_top (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record

The top's run was started while the partition's report of ``e084d78``,
written before ``reset_sync`` changed, was the latest, so its ``levels``
check failed.
Once the partition's run on ``38581a9`` had passed, the top's ``levels``,
``power`` and ``ir`` were run again with ``--record``::

   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PARTIAL pre_top (not signed off): 3 passed; not applicable: record; ...
