======================
Four lanes a partition
======================

Three lanes came nearest the planned 36,000 cells at the first synthesis,
but they give six record macros a partition and 48 in the engine, where the
requirements fix four lanes, eight macros a partition and 64 in all.
The lane count was set to four.

Synthesis
=========

At four lanes the partition synthesizes to 46,972 cells with 12,345
registers, 12,889.7 um2 with the macros, so about 30% over the planned
cells and inside the sign-off ceiling of 72,000::

    Note: [FLOW-040] 46972 cells, 12345 of them registers, area 12889.7; the clock of
    714 ps is met with 9 ps to spare, by an estimate of the layout

The top's own logic does not depend on the lane count.
The bench passes at four lanes, and the workload's scan takes 273 cycles
(``FIGURE scan_cycles``, goal 288).

Outline
=======

The outline comes from ``part_outline.tcl 8263 4``: 8,263 um2 of standard
cells with scan flops at 62% beside four macro stacks.

.. list-table::
   :header-rows: 1

   * - level
     - three lanes
     - four lanes
   * - partition die (um)
     - 136.782 x 121.77
     - 155.682 x 140.67
   * - partition core (um)
     - 132.462 x 117.45
     - 151.362 x 136.35
   * - top die (um)
     - 586.98 x 293.49
     - 662.58 x 331.29
   * - start utilization
     - 62.0%
     - 61.9%

Partition layout
================

The first four-lane partition (run part-l4-route-a) routed with 0 router
violations and met timing at sign-off without a change to the flow.

.. list-table::
   :header-rows: 1

   * - figure
     - three lanes (part-route-c)
     - four lanes (part-l4-route-a)
   * - setup, func, SS (sign-off)
     - +11.0 ps
     - +13.4 ps
   * - hold, func, FF (sign-off)
     - +5.9 ps
     - +5.6 ps
   * - placed cells (sign-off)
     - 43,791
     - 57,689
   * - utilization, routed
     - 70.8% (own check)
     - 72.3% (sign-off)
   * - router violations
     - 0
     - 0

The figures come from ``signoff run signoff/pre_part.toml --only
placement,macros,grid,routing,constrained,exceptions,sdc,slack``.
The partition's full sign-off at four lanes is recorded in the run table.
