=======================================================
Top margin by design, and the level-by-level tree taken
=======================================================

Cause
=====

On the partition tree built level by level (branch ``tree4``) the
partition and hierarchy skews met their limits, but no top closed: the
top's setup at SS read from -102.2 to -26.5 ps after the ECO over runs
whose inputs differed little, and main's +8.8 ps was one such outcome
(runs/part_clock_tree_trial.rst, fifth attempt).
The endpoints of the last of those tops (top-f-tree4-g), read with the
flow's parasitics and constraints, fell into three families:

* 190 endpoints from ``u_intake.read_slot``, worst -46.4 ps into
  ``offset_bound``: the skid's read pointer selects 141 bits of each slot
  ahead of the parity trees and the offset compares of the record check,
  and it fans out to every select;
* 41 endpoints from ``u_requeue.out_valid``, worst -55.4 ps into the
  enables of the clock gates that synthesis had put on the hazard table's
  ``place_id``: a scan's retirement at the east end of the spine releases
  held queries, and an inferred gate's enable must settle before its
  early clock;
* 10 endpoints from ``u_cfg_regs.write_request`` into
  ``u_core_regs.parity_info``, -43.5 ps, with ``cfg_clk`` 130 ps later at
  the launch than ``core_clk`` at the capture: the mean of ``cfg_clk``
  was 50.9 ps after that of ``core_clk`` once routed, though the tree
  step had balanced them within 15 ps on its estimate.

Synthesis builds each path for the whole period by default (its aim is
1), so every path of the top leaves the layout no margin of its own.

Changes
=======

Each was made once, on a branch from main (``margin``, the tree
builder's partition tree) and on ``closeA`` (``tree4`` with ``margin``
merged), and both were built from the sources at eight threads.

1. The intake's record checks run on both skid slots side by side, and
   ``read_slot`` selects only their results (``rtl/top/intake.sv``).
   The function is unchanged: the unit's new netlist was proved
   equivalent to the old RTL with the equivalence checker (registers
   free, ``scan_en`` at 0), and the unit alone synthesizes to 6,160 cells
   against 6,239.
2. The hazard table's ``place_id`` and ``answer_id`` keep their enable
   multiplexers (``TOP_UNGATED`` in ``flow/flow.mk``).
3. ``cfg_clk`` is balanced against ``core_clk`` with the clock wires read
   on M5 (``flow/scripts/top_post_cts.tcl``).
4. The partition's row halo around the macro stacks is 2 um instead of
   4 um (``flow/pre_part/config.mk``), for the utilization.
5. In the flow's constraints only, setup through the partitions'
   ``scan_out`` pins is left to shift mode, as sign-off's mission mode
   holds those ports at 0 (``flow/scripts/flow_sdc.tcl``).
6. The west port registers get a clock delay buffer only where the tree
   clocks them at least 10 ps before the mean, read with the clock wires
   on M5.
7. Synthesis builds the top's paths for 95% of the period
   (``SYNTH_AIM_pre_top`` in ``tools/tools.mk``).
8. The intake reads ``MAX_OFFSET`` through a ``core_clk`` register of its
   own (``rtl/top/intake.sv``), as the specification's section Registers
   now states.

Runs
====

Sign-off figures come from ``signoff run --only slack`` (and ``clocks``
where named) on each build; flow figures are setup at SS after the ECO
with the flow's constraints.

.. list-table::
   :header-rows: 1

   * - run
     - changes
     - flow
     - sign-off setup SS
     - sign-off hold
   * - top-f-margin
     - 1 to 4, tree builder's partition
     - -18.2 ps
     - -12.3 ps, 2 endpoints, ``ref_data`` into ``u_intake.less_13``;
       port skew 38.6 ps against 35.7 (8 port registers)
     - +5.2 ps
   * - top-f-closeA
     - 1 to 4, level-by-level partition
     - -77.0 ps, on the partitions' ``scan_out`` ports, which sign-off
       holds constant
     - -6.3 ps, 16 endpoints in the intake; ``scan_out[38]`` -3.7 ps;
       port skew 40.6 ps (9 port registers, those behind the west delay
       buffers)
     - +5.0 ps
   * - top-f-margin-b
     - 1 to 6
     - -16.1 ps
     - -6.1 ps, 11 endpoints, ``u_cfg_regs.max_offset`` into the intake
     - +3.2 ps
   * - top-f-closeA-b
     - 1 to 6
     - -12.9 ps
     - -8.4 ps, 2 endpoints, ``ref_data`` into ``u_intake.less_23``
     - +9.8 ps
   * - top-f-margin-c
     - 1 to 7
     - +10.9 ps
     - +13.4 ps
     - +10.5 ps
   * - top-f-closeA-c
     - 1 to 7
     - -48.9 ps
     - -52.0 ps, 148 endpoints, ``u_cfg_regs.max_offset`` into the
       intake's checks, with ``cfg_clk`` 95 ps later at the launch than
       ``core_clk`` at the capture
     - +7.6 ps
   * - top-f-margin-d
     - 1 to 8
     - +12.0 ps
     - +6.2 ps
     - +4.5 ps
   * - top-f-closeA-d
     - 1 to 8
     - +13.0 ps
     - +17.7 ps; clocks and electrical pass
     - +9.4 ps

The families of top-f-tree4-g are gone from every run with changes 1 to
3.
What remained moved from run to run among the paths from ports and from
``cfg_clk`` registers, as before, until synthesis left margin on every
path (change 7) and the one long path between the clocks that is read
every cycle ended at a register (change 8).
Change 6 followed the port skew failures of the first two runs, in which
the estimate had put registers before the mean that the routed tree
clocked after it; the second runs delayed none.

The partition of ``closeA`` (part-f-closeA) is the fifth attempt's tree
with the 2 um halo: flow setup +10.7 ps, ``make skew`` 38.0 ps at SS and
25.2 ps at FF, macros 33.6 to 36.1 ps ahead of their lanes, utilization
62.5% at the start of placement, and sign-off slack and electrical pass
(``--only slack,clocks,electrical``).
The partition of ``margin`` (part-f-margin) read +13.7 ps in the flow
and the same start utilization.

On top-f-closeA-d the project's own checks of ``make analysis`` pass:
flat timing (func setup +10.7 ps at SS and +156.7 at FF, hold +7.9 ps at
FF, partition pins +25.6 ps setup and +31.2 ps hold; shift setup +567.9
ps at SS), skew (partition 38.0 ps, hierarchy 49.4 ps at SS, means 547.5
ps at the top's registers and 538.9 ps at the partitions' flops), SLVT
share 17.8% and 12.4%, gating share 100.0% and 97.7%, idle power 11.9%,
utilization 62.5%.

Decision
========

``closeA`` is taken: it meets the skew targets at both scopes with a top
that meets timing, and the partition's start utilization is back within
62 +- 2%.
The top of ``margin`` met timing too, but on the tree builder's partition
tree, whose skew misses.
