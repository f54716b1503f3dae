====================================
Partition tree built level by level
====================================

Cause
=====

The tree builder's partition tree reads 95.2 ps of skew at SS (105.5 ps
with the deferred read phase) against the 60 ps target: most flops lie 322
to 345 ps from the clock pin, and a tail of lane registers sits behind two
``BUFx2`` stages that the builder put below the lane gates.

Trial
=====

A tree built before the tree step (``part_clock.tcl`` on the branch that
carried it): the root gate at the pin, a trunk of ``BUFx16f`` in levels of
four, copies of the lane and root gates at the branch level, a leaf gate
over every group of up to eight registers within 12 um, gate sizes chosen
so that each level's arrivals meet at both corners, and each record macro
on its own lane gate copy 35 ps ahead of its lane.
The tree step then adds no stage.

.. list-table::
   :header-rows: 1

   * - RTL
     - partition skew SS
     - macro lead SS
     - partition sign-off
     - top sign-off
   * - before the deferred phase
     - 29.2 ps routed
     - 35 ps +- 10
     - met after port hold margins (setup +8.0 ps)
     - not built
   * - with the deferred phase
     - 67.5 ps (``u_part4``), 26.6 ps at FF
     - 31.2 to 37.0 ps
     - setup +7.9 ps, hold -0.4 ps at TT (``dn_wake`` into
       ``root_enable``)
     - setup -25.5 ps at SS in ``u_hazard`` (nested gates), 17 endpoints

The mean arrival at the top's registers was 576.5 ps against 558.1 ps at
the partitions' flops, within the 30 ps that the trunk is to hold.

Decision
========

The tree was not taken for this release.
With the deferred phase it still missed 60 ps, and the top built on its
views missed setup by 25 ps on paths between registers behind nested
gates, which the top's own tree does not balance.
The tree builder's partition tree meets sign-off timing at both levels on
the same RTL, and the partition skew stays a listed miss.
What remains to be done: rebalance the leaf groups for the deferred bits'
gates, give the partition's input ports their hold margin, and build the
top's gated branches level by level as well.

Third attempt
=============

The trial's tree was restored and built again on the RTL of the deferred
phase, and it read the trial's 67.5 ps at SS and 26.6 ps at FF.
``make part-skew`` then measured the routed partition alone, by leaf gate
kind, load count and stage.
Every flop lay behind the same seven stages (root gate, feeder, three trunk
levels, one branch gate, one leaf gate), so no register was a stage deeper
than the rest.
The spread came from unequal loads at a level.
The leaf gates had been split only by place (12 um), never by count, so
the deferred bits' gates kept 17 to 32 registers each and arrived last,
and inferred gates whose words lie apart were split down to one to three
registers and arrived first::

   deferred-bit gate 17-32       26 gates   mean 318.8 to 330.0 ps
   inferred gate 1               88 gates   mean 270.0 to 305.9 ps
   inferred gate 3               25 gates   mean 263.3 to 307.5 ps
   stage 7 (leaf gate inputs)  1871 cells   232.5 to 268.1 ps, 35.6 ps

The branch level showed the same: copies with one or two leaf gates arrived
about 25 ps before those with eight, and the branch gates with eight loads
were already at the largest size in the list, so sizing could not close
the gap.

The fix gives every gate of a level the same range of loads.
Each leaf gate, the deferred bits' gate included, is split by count into
groups of four to eight registers, and a group is split by place (now
past 20 um) only while both halves keep four.
The branch level is grouped the same way over up to eight leaf gates
within 80 um and takes the DC clock gates, whose stronger drive those
groups need.
Each level is sized to the target that leaves the least spread, the
earliest one that every gate can reach where there is one, in place of the
median.
The trunk has one level more, so that each of its 64 last buffers drives
three or four branch gates, and the macros are placed 35 ps ahead of
their lanes, the offset that the specification now derives.
The flow asks 10 ps more hold on ``dn_wake``, because its estimate reads
the free registers' lead about 15 ps larger than the routed layout does.

.. list-table::
   :header-rows: 1

   * - figure
     - trial tree, restored
     - third attempt
   * - partition skew, SS (``make part-skew``)
     - 67.5 ps
     - 39.0 ps
   * - partition skew, FF
     - 26.6 ps
     - 22.3 ps
   * - spread at the leaf gate inputs, SS
     - 35.6 ps
     - 25.8 ps
   * - macro lead on the lane, SS
     - 31.2 to 37.0 ps
     - 34.4 to 36.8 ps
   * - macro lead on the lane, FF
     - 9.4 to 14.1 ps
     - 11.9 to 15.5 ps
   * - leaf gates with fewer than four registers
     - 295
     - 0
   * - stages from the pin to every flop
     - 7 (the free registers 16)
     - 8 (the free registers 16)
   * - hold buffers in the routed partition
     - 5,275
     - 4,598 (4,628 on the tree builder's tree of ``df63215``)

Sign-off of the partition (``--only slack,clocks,electrical``) passes::

   setup/func/SS   0.000898 ns (at least 0), up_ready to clockgate$_1/ENA
   hold/func/SS    0.005825 ns (at least 0), dn_wake to root_enable$_SDFF_PP1_/D
   hold/func/TT    0.002785 ns (at least 0), dn_wake to root_enable$_SDFF_PP1_/D
   hold/func/FF    0.006713 ns (at least 0), lanes[0].u_lane.m_marker$_DFFE_PP_/QN to lanes[0].u_lane.a_marker$_DFFE_PP_/SI
   port_skew/func/SS/core_clk 0.014688 ns (at most 0.0357)
   slew/func/TT    47.963 ps (at most 60)

The top was built on the views of that partition (``make final-top``) and
judged with ``--only slack,clocks``, ``make skew`` and ``make
flat-timing``.
Before its timing ECO the top read -25.5 ps at SS on ``u_hazard``'s
``tested_upper`` registers, as in the trial, and the ECO closed it
(+0.455 ps in its own estimate).
Setup and hold at sign-off pass at every corner, and so does the skew
check, whose hierarchy figure falls from 146.2 ps to 90.4 ps::

   setup/func/SS   0.004248 ns (at least 0), ref_data[98] to u_intake.less_01$_DFF_P_/D
   hold/func/FF    0.009366 ns (at least 0), u_intake.send_data[3]$_DFFE_PP_/QN to u_broadcast.g_column[7].place[1][3]$_DFFE_PP_/D
   hold/func/TT    0.01594 ns (at least 0), u_requeue.out_data[46]$_DFFE_PP_/QN to u_requeue.scan_drain[15]$_DFFE_PP_/SI
   skew: partition 39.0 ps (u_part3 core_clk) at ss and 22.3 at ff against 60,
     hierarchy 90.4 ps (hierarchy core_clk) at ss and 69.1 at ff against 120,
     64 macros ahead of their lanes by 34.4 to 36.8 ps at ss against 35 +- 10
     (11.9 to 15.5 at ff), mean core_clk arrival 584.8 ps at the top's
     registers and 554.4 ps at the partitions' flops: PASS

Two checks fail::

   fail port_skew/func/SS/core_clk: 0.040737 ns (at most 0.0357),
     u_intake.write_slot$_DFFE_PP_/CLK at 0.6258, mean 0.5851; 9 of 782 port registers over
   flat-timing: func mode, setup -31.7 ps at ss and 125.0 at ff, hold 7.1 ps at ff
     and 22.3 at ss, across partition pins setup 23.6 and hold 29.9 ps,
     propagated clocks: FAIL

The port registers over the limit are among the 27 west capture registers
that the top's post-tree step delays by a buffer for their setup, which
takes those already late past 35.7 ps.
The flat setup misses are inside the partitions, on the lanes' price sums
(``u_price.old_sum`` and ``new_sum``), worst in ``u_part3``.
The same path (``d_image[121]`` to ``old_sum[32]`` in lane 1) has +17.0 ps
alone in the partition, with the same clock arrivals after the common path
is taken off.
In the flat run its full adders read 9 to 14 ps slower each (``_087582_``
50.2 ps against 41.2 ps on the same input slew and load), so the adder
chain loses 48.6 ps, and the amount differs between the copies.
Both runs see the same input slew (73.3 ps), load (1.97 fF) and unknown
logic values at the adder's pins, and the two delays match two different
tables that the view gives for ``A`` to ``CON`` on ``FAx1_ASAP7_75t_SL``,
so the flat run takes another arc of the cell.
Why it does was not found.
The tree adds to it, since the launching register sits behind slower
branch and leaf gates than the capturing one (71.2 ps apart at SS with the
derates, 51.0 ps once the common path is credited).

Two partitions were built with a setup margin for the repair, each in a
build folder of its own with the top on its views (the top with the
delay-buffer limit below), to see whether margin inside the partition
covers the flat reading.
The margin acts from placement on, so each tree was built on another
placement, and the skew came out larger.
Why the 60 ps run lost the macro leads (18.6 ps) was not looked into.

.. list-table::
   :header-rows: 1

   * - setup margin of the partition's repair
     - 0 (as committed)
     - 40 ps
     - 60 ps
   * - partition skew, SS and FF
     - 39.0 and 22.3 ps
     - 44.3 and 26.9 ps
     - 66.6 and 39.9 ps
   * - macro lead, SS
     - 34.4 to 36.8 ps
     - 33.6 to 37.3 ps
     - 18.6 to 39.2 ps
   * - hierarchy skew, SS
     - 90.4 ps
     - 74.5 ps
     - 95.3 ps
   * - flat setup, SS
     - -31.7 ps
     - -4.5 ps (one endpoint, the same ``old_sum[32]``)
     - -2.0 ps
   * - flat hold, FF
     - +7.1 ps
     - +7.4 ps
     - +3.0 ps

Neither margin was taken, and neither partition was judged by sign-off.

For the port skew, the top's post-tree step was given a limit: a capture
register more than 10 ps later than the mean arrival would keep its clock
without a delay buffer.
In the flow's estimate none of the 27 registers was that late, so the
rebuilt top took the same buffers and sign-off read the same figures, and
the limit was not kept.
The estimate reads these registers early and the routed top reads them
late, so a limit must come from the routed arrivals, for example in the
top's ECO.

Open and not run
================

- The top's clock check fails on port skew (9 registers, 40.7 ps against
  35.7 ps at SS), and flat timing fails on setup inside the partitions
  (-31.7 ps at SS). Both are new with this tree.
- The partition passes with little to spare: setup +0.9 ps at SS
  (``up_ready`` into a clock gate's enable) and hold +2.8 ps at TT on
  ``dn_wake``.
- The free registers still hang on a chain of 16 ``BUFx2``, so their
  clock path is twice as deep as that of every other flop.
- Only the sign-off groups named above were run: not the full sign-off,
  equivalence, DRC or the design checks, and none on the partitions built
  with a setup margin.

Decision on the third attempt
=============================

The third tree was not taken for this release either.
It meets the partition's 60 ps and the hierarchy's 120 ps, but the top
built on its views fails sign-off's clock check on port skew and flat
timing on setup inside the partitions, and neither cause was mended in
time for a full sign-off of both levels.
The release keeps the tree builder's partition tree, on which both levels
pass sign-off timing and flat timing, and the partition skew stays a
listed miss at 105.5 ps.
The tree's scripts stand in the history of the repository, merged without
their flow changes.
What remains to be done: find why the flat run takes another arc of the
full adder than the partition alone, and give the top's port-register
delay a limit from the routed arrivals (in its ECO).

Fourth attempt: the third tree under the current top flow
=========================================================

The third tree's flow changes were applied to ``0cf3fda`` on a branch
(``tree4``), so that the top was built with the RTL of ``4299ceb`` and the
post-tree delay that goes only to west port registers clocked before the
mean.
The partition came out as in the third attempt, and the skew check passes
on the whole engine, means included::

   skew: partition 39.0 ps (u_part3 core_clk) at ss and 22.3 at ff against 60,
     hierarchy 66.5 ps (hierarchy core_clk) at ss and 48.8 at ff against 120,
     64 macros ahead of their lanes by 34.4 to 36.8 ps at ss against 35 +- 10
     (11.9 to 15.5 at ff), mean core_clk arrival 566.9 ps at the top's
     registers and 551.7 ps at the partitions' flops: PASS

The top did not close.
Its global placement ended at -261.9 ps (-19.9 ps on the tree builder's
views), the flow's ECO left -77.4 ps at ``u_intake.checked``, and flat
timing read -79.5 ps at SS on the same top paths and -55.6 ps across the
partition pins (``up_error_valid`` into a clock gate's enable of
``u_core_regs``).
On the placed top the path from ``u_intake.read_slot`` to the checked bank
took 1,154.6 ps, 486 ps over, through nets of 49 fF with 58 loads.
In the routed top the intake's cells stood between x = 57 and 410 um
(5th to 95th percentile), where the top on the tree builder's views has
them between 159 and 389 um.

The one input that differs between the two tops is the partition's view,
whose clock tree path is 320.8 ps on this tree against 370.4 ps on the tree
builder's.
Before the top's tree its registers are timed at the pin and the
partitions' flops behind that path, so every port path between the levels
moves by the 50 ps difference, and the timing-driven placer weighs the
top's nets differently.
Holding the intake to the west 100 um of the spine (as the requeue is held
to its east end) was tried once and stopped at global route with 190,020
tracks of overflow.
A latency for the top's registers before the tree, equal to the
partition's clock tree path, was written on the branch and not run to its
end, because the session's time ran out.

The flat run's setup miss inside the partitions on the third attempt
(above) was traced to the timer's model of inputs that switch together.
On ``u_part3/_087582_`` the A and B inputs of the full adder carry one
signal, both reached from ``d_image[121]`` to ``[123]`` and ``scan_ref``
inside the partition, and the timer adds 8.6 ps to the A-to-CON arc on the
linked hierarchy (39.1 ps plus 8.6 ps) but nothing on the partition alone,
with the same input slew (73.3 ps), load (1.97 fF) and table.
With that model off the flat run reads the arc as the partition alone
does (39.1 ps).
Sign-off's timer has no such model, and the Liberty views give no data for
it.
The branch turns it off in the flat run; main keeps it, since main's flat
timing passes with it.

Decision on the fourth attempt
==============================

Not taken: the top fails setup at SS on its own paths.
The partition tree stays the tree builder's, and ``skew_partition`` and
``skew_hierarchy`` stay listed.
Next: run the top with the latency before the tree, and see whether the
intake then places as it does on the tree builder's views.

Fifth attempt: the top at eight threads, a latency before the tree, and the price of area
=========================================================================================

The branch ``tree4`` was brought up to main and run at eight threads, the
count that ``make`` pins, so that its figures could be recorded.
The partition (part-f-tree4-b) came out as at six threads: ``make skew``
read 39.0 ps at SS and 22.3 ps at FF, the macros 34.4 to 36.8 ps ahead of
their lanes, and ``signoff run --only slack,clocks`` on the partition
passed (36 of 36 slack items), by little: setup +0.9 ps at SS, hold
+2.8 ps at TT and +6.7 ps at FF, under the 4 to 6 ps that a partition's
hold reads worse in the flat run.

Four tops were built on its views, one change at a time:

* top-f-tree4-c: the latency for the top's registers before the tree, set
  in the constraints that synthesis reads.
  Only the eight reset-synchronizer flops kept it, since the scan swap
  replaces every other flop and with it the constraints on its pins; these
  eight then stayed on an ideal clock through the tree, the repair and the
  ECO.
  The flow read -26.5 ps after the ECO, but sign-off read -200.7 ps at SS
  (337 endpoints) from ``u_cfg_reset.sync_rst_n`` into
  ``u_core_regs.reject_count``: hold repair had put 19 buffers on a path
  whose launch it took to be 277 ps earlier than the tree makes it.
  With this top the skew passed at both scopes (hierarchy 76.3 ps at SS
  and 68.7 ps at FF, means 531.9 ps at the top's registers and 507.5 ps
  at the partitions' flops), and the flat run read +26.0 ps setup and
  +21.0 ps hold across the partitions' pins with the timer's joint-switching
  model off, but -220.6 ps setup at SS on the same reset path.
* top-f-tree4-d: the same latency set after the scan swap (13,742 clock
  pins) and taken off in the tree step's hook.
  Setup after the ECO was -102.2 ps in the flow, worse than without it.
* top-f-tree4-e: no latency (the control).
  -80.0 ps in the flow after the ECO; sign-off -90.9 ps at SS, 303
  endpoints, 15.04 ns in all, worst ``u_intake.read_slot`` to
  ``u_intake.checked[91]``; hold +0.2 ps.
* top-f-tree4-f: as the control, with the router's price of area at the
  top raised to 20 % of area for 1 % of the period (the default had
  stopped every repair with "further steps gained less than they cost").
  Detailed placement +13.8 ps (-118.0 in the control), global route
  -46.6 (-128.6), after the ECO -38.8 ps in the flow.
  Sign-off -37.8 ps at SS, 82 endpoints, 0.56 ns in all; hold +6.0 ps.
  The misses: 35 in the hazard unit (``place_id``, ``place_mask``,
  ``answer_id``, -5 to -14 ps), 32 in the intake, 10 in the core
  registers (``parity_info``, to -17.4 ps), and five clock-gate enables,
  the worst ``u_requeue.out_valid`` into the hazard unit's
  ``clockgate$_312`` (-37.8 ps).

The same endpoints on the build of ``4299ceb`` (the tree builder's
partition) were read with sign-off's timer and its parasitics: only 15
endpoints lie under 25 ps there, the worst +8.8 ps, and the path into
``clockgate$_312`` meets by +21.3 ps.
Its clock skew is alike on both tops (-143 ps there, -132 ps here); its
data path is 482 ps there and 554 ps here, with a chain of large
buffers, so the top's own units are placed farther apart on this tree.

Paths between the levels, read the same way: from the partitions into
the top the worst is +4.8 ps here against +22.1 ps on ``4299ceb``, and
into the partitions +129.4 ps against +92.1 ps.
On ``4299ceb`` the top's registers are clocked 87.1 ps after the
partitions' flops (mean against mean), which the paths out of the
partitions spend; the specification allows 30 ps, and on this tree they
lie 24.4 ps apart.
This is the reading taken from these runs: within the 30 ps, the paths
from the partitions into the top's units lose about 60 ps of the skew
that the top of ``4299ceb`` gives them, and the repair and placement
pull the receiving units towards the partitions' pins at the cost of
their own paths.
It was not tested further.

One more top (top-f-tree4-g) tested that reading: as top-f-tree4-f, but
its floorplan and placement read the tree builder's partition views (those
of ``4299ceb``, whose top closes), and its tree, routing and ECO the views
of this tree.
Its placement was no better: -393.2 ps after global placement and -131.0
ps after detailed placement, where the top of ``4299ceb`` read -161.5 and
+24.5 ps on the same views, and -55.4 ps after the ECO in the flow.
The two tops then differ in the partition's abstract (its obstructions
come from another routed partition) and in the price of area, not in the
views that placement read, and still end 60 ps apart.
So the top's setup result moves by tens of ps with small changes to its
inputs (-26.5 to -102.2 ps after the ECO over the runs above), and the
+8.8 ps of ``4299ceb`` is one such outcome, not a margin that other
partition trees can count on.
The reading above on the skew between the levels is therefore not
confirmed; what these runs show is that the top's own paths (hazard,
intake, core registers, clock-gate enables from the requeue) need more
margin by design before a partition tree change can be closed.

Decision on the fifth attempt
=============================

Not taken: the best top on this tree misses setup at SS by 37.8 ps at
sign-off.
The partition tree stays the tree builder's on main, and
``skew_partition`` and ``skew_hierarchy`` stay listed.
The price of area at the top stays on the branch; main's top meets
timing without it.


Sixth attempt: the tree taken
=============================

The fifth attempt's partition tree was built again with the rows' halo
around the macro stacks narrowed to 2 um (part-f-closeA), under a top
whose own paths were given margin by design: the intake's record checks
made on both skid slots, the hazard table's release registers on
multiplexers, ``cfg_clk`` balanced on an estimate of M5 clock wires,
``MAX_OFFSET`` read through a register of the intake's own, and synthesis
building the top's paths for 95% of the period.
runs/top_margin.rst records those changes and the eight tops built on the
way.
On the last of them (top-f-closeA-d) ``make skew`` reads 38.0 ps at SS
and 25.2 ps at FF in the partition, 49.4 ps and 33.3 ps across the
hierarchy, the macros 33.6 to 36.1 ps ahead of their lanes, and the means
547.5 ps at the top's registers and 538.9 ps at the partitions' flops,
8.6 ps apart.
Sign-off slack, clocks and electrical pass at both levels: the partition
+12.2 ps setup and +6.1 ps hold, the top +17.7 ps setup and +9.4 ps hold.
The tree is taken, and ``skew_partition`` and ``skew_hierarchy`` leave
``signoff/pending``.
