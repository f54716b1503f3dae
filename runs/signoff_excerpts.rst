=====================
Sign-off, excerpts
=====================

Short excerpts of ``signoff run`` in full on the routed levels of the build
of ``2daa1db`` (four lanes; the top after its timing ECO), each run with
``--record``, the partition first.

pre_part
========

::

   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed (27 of 30, 17 of 20)
   PASS  coverage     3 of 3 items passed (99.71% lines, 99.42% branches)
   PASS  power        3 of 3 items passed (31.54 mW at TT on the workload)
   PASS  ir           2 of 2 items passed (0.33% against 0.5%, 2.33 mV at
                      lanes[3].u_lane.u_bank0.u_macro)
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pre_part: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

The lock comparison had nothing to compare in the working copy of this run;
CI's first step compares it.

pre_top
=======

The top's run was made after the partition's run had passed, on the build
whose ECO a clean build reproduces byte for byte.

::

   OPEN  slack        31 of 36 items passed
                      hold/func/FF: -0.006054 ns, ref_data[3] to u_intake.ref_hold[3]/D;
                      1 of 30296 endpoints miss (setup met, +0.000988 ns at SS)
   PASS  routing      6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  frozen       6 of 6 items passed (the ECO against the flow's routed DEF)
   PASS  gatesim      24 of 24 items passed
   OPEN  mutants      1 of 2 items passed (25 of 30 against 85%, 17 of 20)
   PASS  coverage     3 of 3 items passed (99.85% lines, 99.18% branches)
   PASS  power        4 of 4 items passed (261.7 mW at TT, 252.3 mW in the partitions)
   PASS  ir           2 of 2 items passed (1.66% against 2.5%, 11.6 mV at u_part3)
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed (the partition's run says PASS)
   N/A   record       figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN pre_top (not signed off): 27 passed; open: mutants, slack; not applicable: lock, antenna, rebuilt, faults, record
