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
