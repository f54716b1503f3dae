============
Top to GDS
============

The top was first routed on the 24.3 um spine of the placed floorplan,
with the stock clock tree.
Global routing left horizontal overflow along the whole spine, where the
top's cells stood at about 70% of the rows, and detailed routing still had
1,201 violations after 19 passes, so it was stopped.

::

   M2 ... 339 congested edges, M4 ... 627, M6 ... 462, total 1434
   [INFO GRT-9011] Tightest area (301.0, 142.5) (303.2, 144.8) um: 112%

Timing at global route was -168.9 ps.
The clock tree reached the top's registers about 800 ps after the port,
balanced with the partitions' own insertion, while ``cfg_clk`` reached
``cfg_regs`` after about 200 ps, so every path from ``core_clk`` registers
into ``cfg_regs`` lost some 600 ps.

Fixes, in the order they were applied:

* The partition outline became 15 um wider than high, which keeps the die
  2:1 with a 40.5 um spine (586.98 x 293.49 um).
  Congested edges fell from 1,434 to 63.
* The ``core_clk`` trunk from the spine centre to the columns, with skew
  held to 30 ps, put every top register between 629 and 646 ps at SS.
* Thirteen buffers at the ``cfg_clk`` root brought its mean arrival within
  14 ps of the ``core_clk`` registers.
* The RTL took the port valids off the gate enables and data selects,
  registered the scan queue's head entry a cycle ahead, gave the port
  handshakes a reset copy, passed the partition chains only under
  ``scan_en``, ordered the reference pairs at the port and registered
  rejections (commits ``ae14e73`` and ``9857d50``).
* The partitions' abstracts merged their pins into one M5 obstruction;
  the strip was taken out of the abstract, and routing obstructions now
  cover each partition but for its pin strip, which kept the top's M6
  straps out of the partitions.

.. list-table::
   :header-rows: 1

   * - run
     - WNS at global route (ps)
     - TNS (ps)
     - congested edges
     - router violations
   * - 24.3 um spine, stock tree
     - -168.9
     - -65,489
     - 1,434
     - 1,201 after 19 passes, stopped
   * - 40.5 um spine, trunk
     - -77.8
     - -50,945
     - 63
     - not routed
   * - skew 30 ps, cfg_clk delayed
     - -67.3
     - -3,538
     - 149
     - 87, all at partition pins
   * - port paths and queue head in RTL
     - -65.3
     - -2,171
     - n/a
     - 1, a top M6 strap inside a partition
   * - obstructions over the partitions
     - see below
     -
     -
     - 0

Sign-off of the routed top (run before the second reset chain) gave setup
-49.7 ps at SS over 334 endpoints (-5.96 ns in all), and hold -41.7 ps at
SS and -37.6 ps at FF over up to 712 endpoints, with 9,642 and 12,725 hold
buffers inserted at the clock tree and global route and the repair unable
to mend the rest.
These stand in signoff/pending.
