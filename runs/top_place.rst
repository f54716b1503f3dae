=============
Top placement
=============

The top was laid out on the partition's placed abstract and its slow-corner
view, with the eight partitions in two rows of four facing the 24.3 um
spine, 8 um channels and rows only in the spine.

First run
=========

The worst path ran from the last flop of the ``cfg_clk`` chain to its
``scan_out`` pin::

    Startpoint: u_cfg_regs.write_data[25]$_DFFE_PP_
    Endpoint: scan_out[39] (output port clocked by core_clk)
      ... u_cfg_regs.write_data[25]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R) 72.52 ...
    -22.76   slack (VIOLATED)

Two faults showed in it.
The first repair of the floorplan step runs before any step bars cells, and
had swapped 18,568 cells to RVT and to barred small cells::

    [INFO RSZ-0051] Resized 19658 instances: 1090 up, 0 up match, 0 down, 18568 VT

The barred cells are now set before the floorplan.
The chain also ended at the spine, far from the south edge where its pins
stand, so chains now leave their pins' edge on the west half of their
column and return on the east half, and the top's own chains have their
pins along the south edge over the slice of the spine that each stitches.

Second and third runs
=====================

With the cells and chains mended, the worst path was the top's parity
event count, a chain of full adders from
``u_core_regs.own_reject_valid`` to ``u_core_regs.parity_events[3]`` with
about 25 gates, at -34.3 ps.
The floorplan check also found 16 rows in the 4.86 um edge channels, where
taps cannot reach; row areas under 10 um high are now dropped, which gave
-29.3 ps.

Last runs
=========

On the current RTL and the partition's new outline every path met
(top-d).
The ports of the ``cfg_clk`` chain were then timed against ``cfg_clk``
instead of ``core_clk``, which changed the synthesized netlist a little,
and the parity event count came back as the worst path::

    Startpoint: u_core_regs.report[67]$_SDFFE_PP0P_
    Endpoint: u_core_regs.parity_events[5]$_SDFF_PP0_
    -6.30   slack (VIOLATED)

Its sum of the partitions' event counts into a saturating counter is built
in one cycle, and a register stage inside it would end the path.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - rows outside the spine
   * - top-a
     - -22.8
     - -237.5
     - 16
   * - top-b
     - -34.3
     - -906.3
     - 16
   * - top-c
     - -29.3
     - -613.5
     - 0
   * - top-d
     - +5.5
     - 0
     - 0
   * - top-e
     - -6.3
     - -9.6
     - 0

Early sign-off passes lock, taps, exceptions, constrained and sdc in both
modes.
The floorplan check passes but for the orientation of the rows: the
partitions' ports lie on their own north edge, so the north row is
mirrored about x to face the spine and the south row is not, which is the
reverse of what the check expects.
The partition views come from the placed partition, with ideal clocks, so
every figure at the boundary is an estimate until the partition is routed.
Hold, the clock tree and routing were not run.
