======================
Port edge to the south
======================

The first layouts put the partition's ports on its own north edge and
mirrored the north row of the top about x.
The plan mirrors the south row, so the partition's spine edge is its own
south edge.
The pins now stand on the south edge of the partition, its record macros
stack against the north outline, the north row of the top is placed as
drawn and the south row is mirrored.
Both levels were laid out again from the RTL of ``1b35d6f`` with nothing
else changed.

.. list-table::
   :header-rows: 1

   * - level
     - before
     - after
   * - pre_part WNS / TNS (ps)
     - +14.4 / 0
     - +12.2 / 0
   * - pre_top WNS / TNS (ps)
     - -6.3 / -9.6
     - -5.1 / -10.1
   * - floorplan check
     - pre_part 62 of 62
     - pre_part 62 of 62, pre_top 60 of 60

The floorplan check now holds the partition's ports to the south edge and
the south row of the top to a mirrored orientation, and traces the top's 40
chains as well as the partition's 32.
A copy of the placed partition with ``dn_valid`` moved into the core fails
it::

    FAIL  every port on the south edge (1 not: ['dn_valid'])

Equivalence
===========

The placed netlists of both levels were proved equal to the RTL with
``scan_en`` held at 0 and the scan outputs taken off both sides, in 1 and
3 minutes on 4 threads.
A first attempt on the top compared a netlist built from the committed RTL
with a working copy whose package had moved on, and failed as it should::

    Found difference for PO: axi_rdata[0] (index 0)
    diagnosis: points that differ ... (6): _5712_[10]:data, _5712_[11]:data ...
    Verdict: NOT-EQUIVALENT (exit 1)

Register ``_5712_`` is the requeue unit's ``scan_cycles``, whose fixed
broadcast latency comes from the package.
Since then the flow and the check read the same sources.

Not run: the clock tree, hold, routing, and the netlists of the partition's
views.
