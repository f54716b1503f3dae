====
Runs
====

Every run that decided something, at full size, with its record.
Slack is setup at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and
21 ps of uncertainty, scan flops stitched and clock gates in, on ideal
clocks up to placement and on the built tree after it.
Hold is the worst at the fast corner, judged from the clock tree on.
Overflow is the global placer's final density overflow for placed runs and
the count of congested global-route edges for routed ones, and DRC is the
router's violation count.
Routed figures marked "sign-off" come from ``signoff run`` on that build.
Area is the placed cell and macro area (partitions included at the top).
RTL is the commit whose ``rtl/`` was built.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - part-l4-a
     - uncommitted, before ``1d56111``, 4 lanes
     - placed
     - -38.8
     - -1,128.7
     - not judged
     - 0.10
     - not routed
     - 13,843
     - Partition placement at four lanes
   * - part-l4-b
     - as part-l4-a
     - placed
     - -11.5
     - -31.7
     - not judged
     - 0.10
     - not routed
     - 13,811
     - Partition placement at four lanes
   * - part-l3-a
     - ``639f9b2``, 3 lanes
     - placed
     - +14.9
     - 0
     - not judged
     - 0.10
     - not routed
     - 10,364
     - Partition placement at three lanes
   * - part-l3-b
     - ``9a23096``
     - placed
     - +14.4
     - 0
     - not judged
     - 0.10
     - not routed
     - 10,673
     - Partition placement at three lanes
   * - top-a
     - ``639f9b2``
     - placed
     - -22.8
     - -237.5
     - not judged
     - 0.10
     - not routed
     - 138,739
     - Top placement
   * - top-b
     - ``639f9b2``
     - placed
     - -34.3
     - -906.3
     - not judged
     - 0.10
     - not routed
     - 138,744
     - Top placement
   * - top-c
     - ``639f9b2``
     - placed
     - -29.3
     - -613.5
     - not judged
     - 0.10
     - not routed
     - 138,639
     - Top placement
   * - top-d
     - ``9a23096``
     - placed
     - +5.5
     - 0
     - not judged
     - 0.10
     - not routed
     - 141,983
     - Top placement
   * - top-e
     - ``9a23096``
     - placed
     - -6.3
     - -9.6
     - not judged
     - 0.10
     - not routed
     - 141,973
     - Top placement
   * - part-l3-c
     - ``1b35d6f``
     - placed
     - +12.2
     - 0
     - not judged
     - 0.10
     - not routed
     - 10,464
     - Port edge to the south
   * - top-f
     - ``1b35d6f``
     - placed
     - -5.1
     - -10.1
     - not judged
     - 0.10
     - not routed
     - 141,989
     - Port edge to the south

   * - part-route-a
     - ``ae14e73``
     - routed
     - +8.3 (global route)
     - 0
     - not judged
     - 0
     - 3
     - 10,808
     - Partition to GDS
   * - part-route-b
     - ``ae14e73``, banks 1 um apart
     - routed
     - +16.6
     - 0
     - +3.7
     - 0
     - 0
     - 10,808
     - Partition to GDS
   * - part-route-c
     - ``9857d50``, new outline, skid multiplexers
     - routed, GDS
     - +11.0 (sign-off)
     - 0
     - +5.9 (sign-off)
     - 0
     - 0
     - 11,222
     - Partition to GDS
   * - top-route-a
     - ``657f42c``, 24.3 um spine
     - detailed route stopped
     - -168.9 (global route)
     - -65,489
     - not judged
     - 1,434
     - 1,201
     - not measured
     - Top to GDS
   * - top-route-b
     - ``ae14e73``, 40.5 um spine, trunk, cfg_clk delayed
     - routed
     - -67.3 (global route)
     - -3,538
     - not judged
     - 149
     - 87
     - not measured
     - Top to GDS
   * - top-route-c
     - ``9857d50``, obstructions over the partitions
     - routed, GDS
     - -49.7 (sign-off)
     - -5,955
     - -37.6 (sign-off)
     - n/a
     - 0
     - not measured
     - Top to GDS
   * - part-l4-route-a
     - ``f76bc0b``, four lanes, 155.682 x 140.67 um
     - routed, GDS
     - +13.4 (sign-off)
     - 0
     - +5.6 (sign-off)
     - 0
     - 0
     - 14,855
     - Four lanes a partition
   * - top-l4-a
     - ``f76bc0b``, 662.58 x 331.29 um, exact abstract
     - routed, GDS
     - -49.3 (sign-off)
     - -9,204
     - -39.9 (sign-off)
     - n/a
     - 0
     - not measured
     - Top closure at four lanes
   * - top-l4-b
     - ``cb22ff6``, intake compares, requeue multiplexers, ECO
     - ECO, GDS
     - -55.8 (sign-off)
     - -4,390
     - -1.1 (sign-off)
     - n/a
     - 0
     - not measured
     - Top closure at four lanes
   * - top-l4-clk
     - as top-l4-b, own register net
     - routed, GDS
     - -113.8 (flow)
     - -26,118
     - -66.0 (flow)
     - n/a
     - not checked
     - not measured
     - Top closure at four lanes
   * - top-l4-c
     - ``990cfd6``, scan ports off the flow's setup
     - ECO, GDS
     - -10.7 (sign-off)
     - -74
     - met (sign-off)
     - n/a
     - 0
     - not measured
     - Top closure at four lanes
   * - top-l4-d
     - as top-l4-c, requeue held east
     - ECO, GDS
     - -2.6 (sign-off)
     - -3
     - met (sign-off)
     - n/a
     - 0
     - not measured
     - Top closure at four lanes
   * - top-l4-e
     - ``d69e285``, ECO reads the constraints again, unpads and repairs slews
     - ECO, GDS
     - +1.0 (sign-off)
     - 0
     - -6.1 (sign-off)
     - n/a
     - 0
     - not measured
     - Top closure at four lanes
   * - top-l4-g
     - ``d69e285``, ECO hold margin 12 ps
     - ECO, GDS
     - +1.4 (sign-off)
     - 0
     - +11.2 (sign-off)
     - n/a
     - 0
     - 186,635
     - ECO hold margin
   * - part-d-tree
     - ``2acd803``, deferred read phase, partition tree built level by level
     - routed, GDS
     - +7.9 (sign-off)
     - 0
     - -0.4 at TT (sign-off)
     - n/a
     - 0
     - not measured
     - Partition tree built level by level
   * - top-d-a
     - ``2acd803``, on the views of part-d-tree, scan outputs untimed in the flow
     - ECO, GDS
     - -103.5 (sign-off)
     - not measured
     - +10.5 (sign-off)
     - n/a
     - 0
     - not measured
     - Top: margin for the west ports' registers
   * - part-d
     - ``2acd803``, deferred read phase, the builder's tree
     - routed, GDS
     - +13.0 (sign-off)
     - 0
     - +6.8 (sign-off)
     - n/a
     - 0
     - not measured
     - Partition tree built level by level
   * - top-d-b
     - ``2acd803``, scan outputs timed in the flow
     - ECO, GDS
     - -0.8 (sign-off)
     - not measured
     - +10.2 (sign-off)
     - n/a
     - 0
     - not measured
     - Top: margin for the west ports' registers
   * - top-d-c
     - ``2acd803``, all 449 west capture registers delayed
     - ECO, GDS
     - +0.7 (sign-off)
     - 0
     - +4.4 (sign-off)
     - n/a
     - 0
     - not measured
     - Top: margin for the west ports' registers
   * - top-d-d
     - ``2acd803``, 50 west capture registers delayed, ECO setup margin 30 ps
     - ECO, GDS
     - +17.1 (sign-off)
     - 0
     - +2.5 (sign-off)
     - n/a
     - 0
     - not measured
     - Top: margin for the west ports' registers
   * - part-d-tree3
     - ``2acd803``, partition tree with four to eight loads a gate
     - routed, GDS
     - +0.9 (sign-off)
     - 0
     - +2.8 at TT (sign-off)
     - n/a
     - 0
     - not measured
     - Partition tree built level by level
   * - top-d-tree3
     - ``2acd803``, on the views of part-d-tree3
     - ECO, GDS
     - +4.2 (sign-off)
     - not measured
     - +9.4 (sign-off)
     - n/a
     - 0
     - not measured
     - Partition tree built level by level
   * - part-e
     - ``2acd803``, flow of ``9710579``, the tree builder's tree
     - routed, GDS, views
     - +13.0 (sign-off)
     - 0
     - +6.8 (sign-off)
     - n/a
     - 0
     - 15,326 (sign-off)
     - Sign-off, excerpts
   * - top-e
     - ``4299ceb``, ``OFFSET_BOUND`` counted from the skid, 35 west port
       registers delayed before the mean
     - ECO, GDS, views
     - +8.8 (sign-off)
     - 0
     - +7.1 (sign-off)
     - n/a
     - 0
     - 186,568 (sign-off)
     - Sign-off, excerpts; Top: margin for the west ports' registers
   * - part-f-tree4
     - ``4299ceb``, the third partition tree under the flow of ``0cf3fda``
     - routed, views
     - not judged by sign-off
     - not measured
     - not judged
     - not measured
     - not measured
     - not measured
     - Partition clock tree: fourth attempt
   * - top-f-tree4
     - ``4299ceb``, on the views of part-f-tree4
     - ECO, not judged by sign-off
     - -77.4 (flow, after the ECO)
     - -13,562.9 (flow)
     - not judged
     - 0
     - not measured
     - not measured
     - Partition clock tree: fourth attempt
   * - top-f-tree4-b
     - as top-f-tree4, the intake held to the west 100 um of the spine
     - global route, stopped
     - -69.0 (placed)
     - -2,556.2 (placed)
     - not judged
     - 190,020 tracks over
     - not routed
     - not measured
     - Partition clock tree: fourth attempt
   * - part-f-tree4-b
     - ``4299ceb``, the third partition tree, at eight threads
     - routed, views
     - +0.9 (sign-off, slack only)
     - 0
     - +2.8 at TT (sign-off, slack only)
     - not measured
     - not measured
     - not measured
     - Partition clock tree: fifth attempt
   * - top-f-tree4-c
     - ``4299ceb``, on the views of part-f-tree4-b, latency before the tree
       in the synthesis constraints (kept on eight reset flops only)
     - ECO, GDS
     - -200.7 (sign-off, slack only)
     - 337 endpoints miss
     - not judged
     - not kept
     - not kept
     - not measured
     - Partition clock tree: fifth attempt
   * - top-f-tree4-d
     - as top-f-tree4-c, the latency set after the scan swap
     - ECO, GDS
     - -102.2 (flow, after the ECO)
     - not kept
     - not judged
     - not kept
     - not kept
     - not measured
     - Partition clock tree: fifth attempt
   * - top-f-tree4-e
     - as top-f-tree4-c, no latency before the tree
     - ECO, GDS
     - -90.9 (sign-off, slack only)
     - -14,178.2 (flow)
     - +0.2 (sign-off, slack only)
     - 2
     - 0
     - not measured
     - Partition clock tree: fifth attempt
   * - top-f-tree4-f
     - as top-f-tree4-e, the router's price of area at the top 20 % for
       1 % of the period
     - ECO, GDS
     - -37.8 (sign-off, slack only)
     - -822.1 (flow)
     - +6.0 (sign-off, slack only)
     - 2
     - 0
     - not measured
     - Partition clock tree: fifth attempt
   * - top-f-tree4-g
     - as top-f-tree4-f, placed on the tree builder's partition views
     - ECO, GDS
     - -55.4 (flow, after the ECO)
     - -6,089.3 (flow)
     - not judged
     - 2
     - 0
     - not measured
     - Partition clock tree: fifth attempt
   * - clean-a
     - ``4299ceb``, ``make signoff`` on a clean clone of ``0cf3fda``
     - both levels, GDS, sign-off
     - +13.0 (pre_part), +8.8 (pre_top) (sign-off)
     - 0
     - +6.8 (pre_part), +7.1 (pre_top) (sign-off)
     - n/a
     - 0
     - 15,326 (pre_part), 186,568 (pre_top) (sign-off)
     - Clean sign-off
   * - part-f-margin
     - ``4299ceb``, the tree builder's tree, rows' halo 2 um
     - routed, views
     - +13.7 (flow)
     - 0 (flow)
     - not judged
     - not measured
     - not measured
     - not measured
     - Top margin by design: Runs
   * - top-f-margin
     - ``4960ee9``, on the views of part-f-margin: intake checks on both
       slots, hazard release registers ungated, cfg_clk balanced on M5
     - ECO, GDS
     - -12.3 (sign-off, slack only)
     - not measured
     - +5.2 (sign-off, slack only)
     - not measured
     - not measured
     - not measured
     - Top margin by design: Runs
   * - part-f-closeA
     - ``4299ceb``, the level-by-level tree, rows' halo 2 um
     - routed, views
     - +12.2 (sign-off)
     - 0
     - +6.1 (sign-off)
     - not measured
     - 0
     - 15,572 (sign-off)
     - Top margin by design: Runs; Partition tree built level by level: Sixth attempt
   * - top-f-closeA
     - ``4960ee9``, on the views of part-f-closeA, changes as top-f-margin
     - ECO, GDS
     - -6.3 (sign-off, slack only)
     - not measured
     - +5.0 (sign-off, slack only)
     - not measured
     - not measured
     - not measured
     - Top margin by design: Runs
   * - top-f-margin-b, top-f-closeA-b
     - as above, the partitions' scan_out left to shift in the flow, west
       port delay only 10 ps before the mean
     - ECO, GDS
     - -6.1, -8.4 (sign-off, slack only)
     - not measured
     - +3.2, +9.8 (sign-off, slack only)
     - not measured
     - not measured
     - not measured
     - Top margin by design: Runs
   * - top-f-margin-c, top-f-closeA-c
     - as above, the top synthesized for 95% of the period
     - ECO, GDS
     - +13.4, -52.0 (sign-off, slack only)
     - not measured
     - +10.5, +7.6 (sign-off, slack only)
     - not measured
     - not measured
     - not measured
     - Top margin by design: Runs
   * - top-f-margin-d
     - ``3874f9d``, as above, ``MAX_OFFSET`` read through a register of
       the intake's own
     - ECO, GDS
     - +6.2 (sign-off, slack only)
     - not measured
     - +4.5 (sign-off, slack only)
     - not measured
     - not measured
     - not measured
     - Top margin by design: Runs
   * - top-f-closeA-d
     - ``3874f9d`` on the views of part-f-closeA, built from ``da03f28``
     - ECO, GDS, sign-off
     - +17.7 (sign-off)
     - 0
     - +9.4 (sign-off)
     - not measured
     - 0
     - 186,391 (sign-off)
     - Top margin by design: Runs
   * - clean-b
     - ``bbff5af``, ``make signoff SIGNOFF_FLAGS=--release`` on a clean
       clone
     - both levels, GDS, sign-off at the release bars
     - +12.2 (pre_part), +17.7 (pre_top) (sign-off)
     - 0
     - +6.1 (pre_part), +9.4 (pre_top) (sign-off)
     - n/a
     - 0
     - 15,572 (pre_part), 186,391 (pre_top) (sign-off)
     - Sign-off from a clean checkout: At the release bars
   * - top-f-base
     - ``05fbbd2`` on the views of part-f-closeA, built again from the
       sources on a new machine
     - ECO, GDS
     - +17.7 (sign-off, slack only)
     - 0
     - +9.4 (sign-off, slack only)
     - not measured
     - not measured
     - not measured
     - Offset check at acceptance, and one reset per domain: Runs
   * - top-f-mend
     - ``29f07dd``, the intake's offset check decided at acceptance and
       one first flop in each reset synchronizer, the ECO as before
     - ECO, GDS
     - -86.7 (sign-off, slack only), one end
     - -86.7
     - +3.2 (sign-off, slack only)
     - not measured
     - not measured
     - not measured
     - Offset check at acceptance, and one reset per domain: Runs
   * - top-f-mend-b
     - ``e084d78``, as top-f-mend with the ECO strengthening the buffers
       of ends that still miss setup
     - ECO, GDS, sign-off
     - +16.8 (sign-off)
     - 0
     - +3.4 (sign-off)
     - not measured
     - 0
     - not measured
     - Offset check at acceptance, and one reset per domain: Runs
   * - top-f-mend-c
     - ``38581a9``, ``reset_sync`` one chain whose output is also the
       ports' reset
     - ECO, GDS, sign-off
     - +23.4 (sign-off)
     - 0
     - +7.3 (sign-off)
     - not measured
     - 0
     - 186,454 (sign-off)
     - Offset check at acceptance, and one reset per domain: Runs

The synthesis runs that set the lane count and the scan chain counts are
recorded under "Synthesis and the lane count".
