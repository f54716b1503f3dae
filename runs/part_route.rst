=====================
Partition to GDS
=====================

The placed partition of ``ae14e73``'s RTL was taken through the clock
tree, global and detailed routing, fill and the GDS merge.
The first detailed route ended with three violations, all at the shared
edge of a lane's two stacked banks.

::

   violation type: Metal Spacing
     srcs: net:_09326_ inst:lanes\[1\].u_lane.u_bank1.u_macro
     bbox = (70.8480, 81.6480) - (70.9210, 81.6960) on Layer M4
   violation type: Short
     srcs: net:_09326_ net:VSS

A pin near the top of one bank was reached past the bottom edge of the
bank above it.
The banks now stand 1.008 um apart, and the route is clean.

The record macros' clock pins were at first balanced with the lane's
registers on one macro tree.
They now leave the tree while it is built and are tapped from the lane's
register tree one stage above the leaf nearest each macro.
A second method, the tree net whose arrival lies nearest 40 ps ahead of the
lane mean, put the macros on weak drivers, inserted 5,781 hold buffers and
left hold at the macro inputs 84 ps short, so it was dropped.

The partition outline then moved to 136.782 x 121.77 um (from 132.84 x
125.82 um), so that the top's spine could widen to 40.5 um.
With it the first run lost 16.6 ps of setup in the thinner band, where the
downlink's input skid was behind a gate whose enable comes from
``dn_valid``.
Those registers now keep their enable multiplexers.

.. list-table::
   :header-rows: 1

   * - run
     - setup SS (ps)
     - router violations
     - note
   * - first route, old outline
     - +8.3 at global route
     - 3
     - banks abutted
   * - banks apart, both corners repaired
     - +16.6
     - 0
     - old outline
   * - new outline
     - -16.6
     - 0
     - downlink skid behind a gate
   * - skid with multiplexers, skew held to 30 ps
     - +6.9
     - 0
     - the build that sign-off judged

Sign-off of that build (lock, design, bench, coverage, equivalence, rtl,
structure, crossings, timing, layout, DRC and LVS) passes 25 checks.
Setup slack is +11.0 ps at SS and hold +5.9 ps at FF, IR drop 0.33%
against 0.5%, power 24.7 mW with 18.0 mW in the six macros.
gatesim and record fail, and the mutant row was still listed though its
check passed; see signoff/pending.
The tree's skew among the partition's registers is 101 ps, which the
project's skew check holds against 60 ps.
