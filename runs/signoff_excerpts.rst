=====================
Sign-off, excerpts
=====================

Short excerpts of ``signoff run --record`` in full on the routed levels,
the partition first, on the build of commit ``4299ceb`` made from
committed files (the partition's layout inputs are unchanged since
``9710579``).
Both runs were made in a working copy with ``-j 5`` and ``-j 6``, one
after the other, and not as one ``make signoff`` from a clean checkout.

pre_part
========

::

   PASS  slack        36 of 36 items passed (setup +13.0 ps at SS, hold +6.8 ps at FF, +10.8 ps at TT)
   PASS  clocks       10 of 10 items passed (port skew 10.3 ps, clock slew 27.7 ps)
   PASS  routing      6 of 6 items passed (0 violations, 0 of 62639 signal nets open)
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed (synthesized and routed netlists, seeds 1 to 3 and all ones)
   PASS  mutants      2 of 2 items passed (29 of 30, 17 of 20)
   PASS  coverage     3 of 3 items passed (99.75% lines, 99.24% branches)
   PASS  power        3 of 3 items passed (31.5 mW at TT on the workload, 24.1 mW of it in eight macros)
   PASS  ir           2 of 2 items passed (0.33% against 0.5%, 2.33 mV at lanes[3].u_lane.u_bank0.u_macro)
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pre_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A first run on the same build failed only in ``gatesim``: the bench's
read check at the macros judged the reads of a core that had not yet been
reset, which the reset tests' power-up allows from a random start
(``reset_core`` and ``reset_cfg`` from seeds 1 to 3, at cycle 3).
The check now judges from the core's first reset on, and the run above
followed that change.

pre_top
=======

::

   PASS  slack        36 of 36 items passed (setup +8.8 ps at SS, hold +7.1 ps at FF, +9.0 ps at TT)
   PASS  clocks       16 of 16 items passed (port skew 35.0 ps against 35.7 ps, clock slew 29.0 ps)
   PASS  routing      6 of 6 items passed (0 violations)
   PASS  frozen       6 of 6 items passed (the ECO against the flow's routed DEF)
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed (27 of 30, 18 of 20)
          note: all: 86.7% by the design's own bench alone, which is what binds at a release
          note: control: 90.0% by the design's own bench alone, which is what binds at a release
   PASS  coverage     3 of 3 items passed (99.86% lines, 99.09% branches)
   PASS  power        4 of 4 items passed (261.4 mW at TT on the workload)
   PASS  ir           2 of 2 items passed (1.66% against 2.5%, 11.6 mV at u_part3)
   PASS  levels       1 of 1 items passed (build/signoff/pre_part-record2/report.json says PASS)
   PASS  goals        2 of 2 items passed (bench_scan_cycles 273 against 288, die 219,506 um2)
   N/A   record       figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pre_top: 30 passed; not applicable: antenna, rebuilt, faults, record

An earlier full run of the top on the build before the intake change was
stopped by the kernel for memory while three other heavy runs shared the
machine, and was not repeated on that build.

Release bars, pre_part
======================

``signoff run signoff/pre_part.toml --release`` on the same build, after
the record above, compared every recorded figure and counted the main
bench alone::

   PASS  mutants      2 of 2 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS pre_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release bars, pre_top
=====================

``signoff run signoff/pre_top.toml --release`` on the same build, after
the partition's release run, compared every recorded figure and counted
the main bench alone (26 of 30 and 18 of 20 mutants, from the record
run's notes)::

   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF PASS pre_top: 31 passed; not applicable: antenna, rebuilt, faults

Not run
=======

``make signoff`` as one command from a clean checkout.
The project's own skew and utilization targets stay missed whatever these
runs give, so the design is not signed off.
