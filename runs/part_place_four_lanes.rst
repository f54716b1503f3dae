=================================
Partition placement at four lanes
=================================

The first full layout of ``pre_part`` ran at four lanes on an outline from
its standard-cell area with scan flops, 7,921 um2: a core of 145.26 x
138.24 um in a 149.58 x 142.56 um die, which starts at 61.9% utilization.
It reached detailed placement in about half a minute.

Without setup repair after placement, the broadcast from the downlink to
the far lanes missed::

    Startpoint: u_downlink.lane_payload[10]$_DFFE_PP_
    Endpoint: clockgate$_546 (rising clock gating-check end-point clocked by core_clk)
      ... rebuffer5617/Y (BUFx3_ASAP7_75t_SL) 202.59, _50822_/Y (OA331x1_ASAP7_75t_L) 376.07 ...
    -38.84   slack (VIOLATED)

The path crosses the partition from the downlink to lane 3's queue, with
about 12 gates and long wires driven by small LVT cells, and the only
repair so far had been the placer's own.
A setup repair after the resize step, before detailed placement, was added
to the flow, so that the placed database shows what the wires cost.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - area (um2)
   * - part-l4-a, no repair at placement
     - -38.8
     - -1,128.7
     - 13,843
   * - part-l4-b, setup repair after resize
     - -11.5
     - -31.7
     - 13,811

The worst path left ended at ``dn_ready``, which was combinational from
every lane's queue count (7 gates from ``lanes[3].u_lane.u_queue.count[2]``
to the pin inside the 286 ps that the output budget leaves).
The downlink has since registered ``dn_ready`` behind a skid.
Hold, routing and the clock tree were not run.
