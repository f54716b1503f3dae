=============================================
Flat timing against the top's clock reference
=============================================

Cause
=====

The flat timing run (``make flat-timing``) missed setup at the top's
ports by 75.0 ps at SS (``scan_out[34]``, ``ord_ready``, ``ref_ready``)
and hold by 23.1 ps at FF (the intake's reference compares), while the
top's sign-off met both.
Both read the same constraints, whose port budgets count from
``at_mean_arrival core_clk``: the register nearest the mean clock arrival.
The top's sign-off reads each partition as a macro, so the mean is taken
over the top's own registers.
Flat, the 98,752 partition flops join the mean and move the reference by
the offset between the two groups.

Fix
===

The flat run reads a copy of the constraints in which the reference comes
from the top's own registers only (``top_mean_arrival`` in
``scripts/flat_design.tcl``), and it runs in both modes, each against its
own constraints.
The interface document states the reference in its section on budgets.

::

  flat reference: core_clk mean arrival 604.1 ps at ss over 13586 top registers
  flat reference: core_clk mean arrival 353.8 ps at ff over 13586 top registers
  flat reference: core_clk at u_merge.g_column[3].u_slice.spare_item[4]$_DFFE_PP_/CLK, 0.1 ps from the mean

Figures
=======

On the routed build of ``2610f4e``:

.. list-table::
   :header-rows: 1

   * - figure
     - reference over all registers
     - reference over the top's registers
   * - setup at SS, func
     - -75.0 ps at ``scan_out[34]``
     - -23.7 ps at ``lanes[2].u_lane.u_price.new_sum[25]`` inside
       ``u_part7``
   * - hold at FF, func
     - -23.1 ps at the intake
     - +5.8 ps
   * - setup at SS, shift
     - not run
     - +577.9 ps
   * - across partition pins
     - +18.3 ps setup, +24.8 ps hold
     - the same

The port misses are gone.
What remained lay inside the partitions, on lane registers behind the
extra buffer stages of the old partition tree, whose launch clock came
21 ps after the capture clock; the partition tree built level by level
(runs/part_clock_tree.rst) removes that tail.
