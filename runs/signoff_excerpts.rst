=====================
Sign-off, excerpts
=====================

Short excerpts of ``signoff run`` in full on the routed levels, the
partition first.
The runs below are those of ``make signoff`` on a clean checkout of
``abbfd6f``, which built both levels from the sources to GDS (four lanes;
the top after its timing ECO with a hold margin of 12 ps), ran both full
sign-off runs and the project's own checks.

pre_part
========

::

   PASS  slack        36 of 36 items passed (setup +13.4 ps at SS, hold +5.6 ps at FF)
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed (27 of 30, 17 of 20)
   PASS  coverage     3 of 3 items passed (99.71% lines, 99.42% branches)
   PASS  power        3 of 3 items passed (31.54 mW at TT on the workload)
   PASS  ir           2 of 2 items passed (0.33% against 0.5%, 2.33 mV at
                      lanes[3].u_lane.u_bank0.u_macro)
   PASS  record       22 of 22 items passed
   SIGNOFF PASS pre_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

The lock comparison had nothing to compare in a checkout without the locked
files next to it; CI's first step compares it.

pre_top
=======

::

   PASS  slack        36 of 36 items passed (setup +1.4 ps at SS, hold +11.2 ps at FF)
   PASS  routing      6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  frozen       6 of 6 items passed (the ECO against the flow's routed DEF)
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed (27 of 30, 18 of 20, with the clock-gate bench)
   PASS  coverage     3 of 3 items passed (99.85% lines, 99.18% branches)
   PASS  power        4 of 4 items passed (261.7 mW at TT)
   PASS  ir           2 of 2 items passed (1.66% against 2.5%, 11.6 mV at u_part3)
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed (the partition's run says PASS)
   FAIL  record       21 of 23 items passed
          fail cell_area_um2: 11372, recorded as 10797 (within 216)
          fail hold_slack_ns: 0.011172, recorded as -0.006054 (within 0.0143)
   SIGNOFF FAIL pre_top (not signed off): 29 passed; failed: record; not applicable: lock, antenna, rebuilt, faults

The two record items compared this build with the figures recorded before
the ECO's hold margin was raised, which added hold buffers (cell area) and
closed hold (hold slack).
The mutant note of the run reads "all: 83.3% by the design's own bench
alone, which is what binds at a release", since the clock-gate bench is an
extra bench.

The top's figures were then recorded by ``signoff run
signoff/pre_top.toml --record`` in full on a build of the same flow files
(the partition's layout of ``2daa1db``, the top's of ``abbfd6f``), whose
figures equal those of the clean build above::

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pre_top: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
