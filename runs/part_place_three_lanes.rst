==================================
Partition placement at three lanes
==================================

With three lanes the lanes pair as 0 and 1 around one strip, and lane 2
has a strip of its own, as wide as each lane's half of the shared one.
The outline follows the standard-cell area A with scan flops: the core
holds A / 0.62 beside the macro stacks and their 4 um halos, and is 7 um
wider than high, so that the top comes out 2:1.

.. list-table::
   :header-rows: 1

   * - run
     - A (um2)
     - die (um)
     - utilization after placement
     - WNS (ps)
   * - part-l3-a
     - 6,019
     - 131.22 x 124.20
     - 70%
     - +14.9
   * - part-l3-b
     - 6,251
     - 132.84 x 125.82
     - 72.7%
     - +14.4

Between the two runs the RTL grew by 1,981 cells (the registered
``dn_ready`` skid among them), and on the first outline the placed
utilization rose to 76.7%, over the 75% that the floorplan check allows::

    FAIL  utilization 76.7% of the free core, within 55 to 75%

The outline was derived again from the new area, which starts placement at
61.6%, and the check then passed (62 of 62, with all 32 chains of at most
288 flops ending on their ``scan_out`` pins).
The outline is to be fixed at RTL freeze.

The last run meets setup at placement with 14.4 ps to spare; its worst
path is a read of lane 2's record macro.
Early sign-off passes lock, taps, exceptions, constrained and sdc in both
modes.
SLVT is 13.2% of the placed cells.
The stitch's limit of 400 flops a chain was seen to stop a scratch run that
asked for 20 chains::

    [ERROR FLW-0915] scan_stitch: a chain holds 472 flops, over the limit of 400

Hold, the clock tree and routing were not run.
