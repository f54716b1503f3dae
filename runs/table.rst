====
Runs
====

Every run that decided something, at full size, with its record.
Slack is setup at the slow corner (SS, 0.63 V, 100 C) with ideal clocks,
5% OCV and 21 ps of uncertainty, scan flops stitched and clock gates in.
Hold is not judged before the clock tree, and no run has been routed yet,
so overflow is the global placer's final density overflow and the DRC
count is empty.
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

The synthesis runs that set the lane count and the scan chain counts are
recorded under "Synthesis and the lane count".
