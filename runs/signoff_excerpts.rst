=====================
Sign-off, excerpts
=====================

Short excerpts of ``signoff run`` on the routed levels.
The partition's run is of the build of ``3d40b61`` (RTL frozen at
``0f96bed``, which differs only in simulation-only assertion guards).
The top's full run is of the build of ``3d40b61``, before the assertion
guards and before the top counted the partitions' power from their own
runs, so its gate-level, power and IR lines were run again on their own
(below).

pre_part, full run with ``--record``
====================================

The one failure was a pending row that matched this level and whose check
passed; the row now names only the top, and the full run that followed,
compared with the recorded figures, passes:

::

   PASS  record       22 of 22 items passed
   SIGNOFF PASS pre_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The run with ``--record`` read:

::

   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 runs (synthesized and final, three random starts and all ones)
   PASS  mutants      2 of 2 items passed (26 of 30, 16 of 20)
   PASS  coverage     3 of 3 items passed
   PASS  power        3 of 3 items passed (24.7 mW, 18.0 mW in six macros)
   PASS  ir           2 of 2 items passed (0.33% against 0.5%)
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  record       nothing fails under the pending row pre_*:record: remove the row
   SIGNOFF FAIL pre_part (not signed off): 27 passed; failed: record

pre_top
=======

::

   FAIL  slack        setup/func/SS: -0.05026 ns, u_hazard.tested_lower[1] to clockgate$_336/ENA;
                      291 of 30568 endpoints miss, by 5.961 ns in all
                      hold/func/FF: -0.028464 ns, u_hazard.entry_low[5][2] to
                      u_merge.g_pair[0].u_node.side[0].entry[0][13]/SI; 146 of 30564 endpoints miss
   FAIL  routing      rules/Lef58EolKeepOut/M5: 96, between the top's wires and the partitions' pin edge
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  clocks       16 of 16 items passed
   SIGNOFF FAIL pre_top (not signed off): 21 passed; failed: gatesim, routing, power, ir, slack, levels, record

The top's gate-level runs were repeated after the assertion guards:
24 of 24 pass.

The top's power and IR were run again once each partition counted with its
own run's power:

::

   PASS  power        4 of 4 items passed
           note: each pre_part counts with the 24.7 mW of its own run
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD at the 480 points of power.sources;
                 VSS at the 350 points of power.sources
   figures: power_mw=207.15, ir_drop_pct=1.426 (against 2.5)
