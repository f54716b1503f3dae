=========================
Margao-PRE integration
=========================

The matching ASIC carries four Margao-PRE engines, one per instrument group.
Each engine is the hardened block ``pre_top``, 662.58 x 331.29 um on ASAP7,
with its eight ``pre_part`` partitions and their 64 ``fakeram_256x64``
record macros inside it.
The chip places the block four times from the views of ``pre_top`` and
connects its ports and its M9 supply straps.
The views of ``pre_part`` are handed off too, for flat timing and
verification across the hierarchy, but the chip never places a partition
on its own.

Figures below name the run they come from.
The current build is that of commit ``38581a9`` (runs part-f-closeA,
whose partition it repeats, and top-f-mend-c): the partition's clock tree
built level by level, the top with its own paths given margin by design
(runs/top_margin.rst), and the intake's offset check and the reset
synchronizers as mended in runs/offset_check_reset_sync.rst.
Sign-off figures come from ``signoff run --record`` on the build of
``38581a9`` at both levels.
The views, the pin positions and the results of the hand-off checks come
from ``make handoff`` and its checks on the same build, unless a figure
names another run.


Views
=====

``make handoff`` writes every view from the routed databases into
``build/handoff/pre_top`` and ``build/handoff/pre_part``.
None of them is committed.

.. list-table::
   :header-rows: 1
   :widths: 26 46 28

   * - file (``LEVEL`` is ``pre_top`` or ``pre_part``)
     - content
     - size from ``make handoff`` on the build of ``38581a9``, top and
       partition
   * - ``LEVEL.gds``
     - layout. The top's is the whole engine, with the partition's layout
       merged in and each record macro an empty cell of its name (see
       Record macro).
     - 177 MB, 83 MB
   * - ``LEVEL.v``
     - routed netlist without the physical-only cells (taps, fill and
       decap). Tie cells stay, because they drive logic. The top's netlist
       instantiates ``pre_part`` eight times, whose netlist is
       ``pre_part.v``.
     - 8.9 MB, 8.1 MB
   * - ``LEVEL_physical.v``
     - routed netlist with every cell (taps, fill, decap and ties) and
       the supply pins of each
     - 17 MB, 13 MB
   * - ``LEVEL.lef``
     - abstract (see Outline and pins)
     - 0.29 MB, 0.09 MB
   * - ``LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing models of the mission mode at SS (0.63 V, 100 C), TT
       (0.70 V, 25 C) and FF (0.77 V, 0 C). The top's model covers its
       ports, with the partitions timed by their own models.
     - 1.9 MB, 1.0 to 1.1 MB each
   * - ``LEVEL.spef``
     - parasitics of the level's own nets. ASAP7 has one set of
       extraction rules, so one SPEF serves every corner.
     - 97 MB, 75 MB
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode as the routed level reads them, written out
       with their port references resolved and nothing sourced
     - 0.56 to 0.57 MB, 0.16 MB each
   * - ``LEVEL_chains.rpt``
     - clock, flop count, polarity and first and last flop of each scan
       chain, traced from the netlist
     - 25 kB, 4 kB

Each timing model is written in a session of its own, because with several
corners loaded the fast model takes the slow clock to output.
It is written from the mission constraints without their
``set_driving_cell`` lines, so that no driver is counted into its arcs.
The chip's own driver and wire then load the pin capacitance of the model.
That copy of the constraints is made at build time, so that each mode
keeps a single constraint file.
The partition's abstract and models are the very views that the top was
built and signed off with.


Outline and pins
================

The outline is a rectangle of 662.58 x 331.29 um with its origin at the
lower left corner.
The rows stop 2.16 um inside it.
The block has four sides with ports, so it is placed with the west edge
toward the book unit and order entry, the east edge toward the match
engine and the north edge toward the AXI4-Lite interconnect.

.. list-table::
   :header-rows: 1
   :widths: 10 28 8 12 16 26

   * - edge
     - ports
     - pins
     - layers
     - step
     - span along the edge
   * - west
     - ``ref_*``, then ``ord_*``
     - 300
     - M4 and M6 in turn
     - 0.128 um, 0.256 um on one layer
     - y 146.496 to 184.768 um, around the spine
   * - east
     - ``rq_*``, then ``hz_*`` with ``hz_ans_*``
     - 168
     - M4 and M6 in turn
     - 0.128 um, 0.256 um on one layer
     - y 154.944 to 176.320 um
   * - north
     - ``axi_*``
     - 106
     - M5 and M7 in turn
     - 0.064 um, 0.128 um on one layer
     - x 327.936 to 334.656 um, in the channel between the second and
       third columns
   * - south, centre
     - ``scan_en``, ``core_rst_n``, ``core_clk``, ``cfg_clk``,
       ``cfg_rst_n``, ``scan_in[39]``, ``scan_out[39]``
     - 7
     - M5
     - 0.192 um
     - x 330.720 to 331.872 um
   * - south, under each column
     - ``scan_in`` and ``scan_out`` of the two partitions of the column
     - 4 x 136
     - M5
     - 0.864 um
     - x 27.456 to 144.096, 191.136 to 307.776, 354.768 to 471.408 and
       518.448 to 635.088 um
   * - south, spread
     - ``scan_in`` and ``scan_out`` of the top's own chains 0 to 38
     - 78
     - M7
     - pairs 0.128 um apart
     - x 8.384 to 654.144 um

Every pin sits on a routing track of its layer (M4 and M5 at 0.048 um,
M6 and M7 at 0.064 um).
Its shape at the edge is 0.084 x 0.024 um on M4, 0.070 x 0.032 um on
M6, 0.024 x 0.084 um on M5 and 0.032 x 0.070 um on M7, the long side
across the edge.
In the abstract each pin also holds its own wire end within the edge
strip, so that a router outside does not read that metal as a foreign
object and keep end-of-line spacing from it.

Blockages
---------

The abstract closes M1 to M9 over the whole block except a strip of
0.4 um along every edge.
Within the strip it shows the engine's metal as routed, which is the
pins and their wire ends.
The chip routes to the pins from outside the outline and never across the
block.
The supply pins are the M9 straps below the closed M9, for connection
from the bumps above.

The partition's abstract is built the same way, with all of its pins on
its south edge (M5) and its M7 left open between its supply straps.


Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, with no power
switches.
Its grid has M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch, M7
straps at 10.8 um, and a mesh of 1.6 um straps on M8 (horizontal) and M9
(vertical) at 10.8 um for each rail over the whole die, which lands on
the partitions' M7 supply pins.
The supply pins are the 61 ``VDD`` and 61 ``VSS`` straps on M9, from y
2.151 to 329.139 um, the ``VDD`` straps with their lower left corner at x
= 7.56 + 10.8 k um for k from 0 to 60, and the ``VSS`` straps 3.2 um west
of them.

The engine was signed off fed from bumps directly above it.

.. list-table::
   :header-rows: 1

   * - rail
     - bump centres (um)
     - bumps over the die
   * - ``VDD``
     - x = 25 + 50 i, y = 25 + 50 j
     - 78 (13 x 6)
   * - ``VSS``
     - x = 50 + 50 i, y = 50 + 50 j
     - 78 (13 x 6)

Each bump is modelled as a 16 um landing pad whose current enters at every
point of its rail's M9 straps under the pad.
The chip's bump map must put a bump of each rail at these places, or the
drop must be judged again with the chip's own pattern (``make bumps``
writes the sources from the routed DEF).

The requirements allow a static drop of 3% on each rail.
The engine's limits take all of it, 0.5% in the partition and 2.5% in the
top, counted from ideal sources at the bump landings, because the drops of
the two levels add.
Sign-off of the build of ``38581a9`` measured 0.33% in the partition
(2.33 mV on ``VSS``) and 1.71% in the top (11.9 mV on ``VSS``, 1.10% on
``VDD``), 2.04% in all.
By the limits the engine leaves the chip no drop between its supply and
the bumps, and by the measured figures it leaves 0.96% of the 3%.
The chip's bump, package and board drop must either fit in that 0.96% or
be agreed as a new share of the engine's limits.

The engine drew 268.1 mW at TT under the sustained reprice workload in
sign-off of the build of ``38581a9``, about 0.38 A on each rail at
0.70 V, and the four engines about 1.07 W.
A partition draws 32.3 mW on its own workload in sign-off of the build of
``38581a9``, of which 24.0 mW is its eight macros.
Of the engine's figure, 192 mW is the 64 record macros at the 3 mW each
that the requirements fix, so the figure is an estimate.


Clocks
======

.. list-table::
   :header-rows: 1

   * - port
     - period
     - relation
   * - ``core_clk``
     - 714 ps
     - from the chip's source
   * - ``cfg_clk``
     - 1428 ps
     - the same source divided by two, rising edges aligned with those of
       ``core_clk`` at the ports
   * - both, ``shift``
     - 10 ns
     - 100 MHz scan shift

Both clocks enter at the centre of the south edge and are buffered inside
the block, ``core_clk`` by a trunk from the spine centre to each column and
``cfg_clk`` by a tree whose root is delayed to meet the ``core_clk``
registers.
There are no asynchronous crossings and no clock outputs.
The engine was closed with 21 ps of setup and 8 ps of hold uncertainty and
5% early and late derates.

The port budgets of the interface document count from the mean clock
arrival at the top's own registers, as its section Handshakes defines.
That reference lies 534.7 ps after the ``core_clk`` port at SS and
321.5 ps at FF, and 557.9 ps and 318.1 ps after the ``cfg_clk`` port
(sign-off of the build of ``38581a9``).
The registers at the ports are clocked within the spread about it that
sign-off's clock check allows (11.6 ps against 35.7 ps at SS for
``core_clk`` on that build).
The partition's own port registers lie
within 10.0 ps of its mean arrival at SS against 35.7 ps (sign-off of the
build of ``38581a9``).
For the budgets to hold as specified, the chip's clock must reach the
block's clock ports that much ahead of the chip's own registers at each
end of the port paths.
The models state the insertion for a tree builder that reads them.

.. list-table::
   :header-rows: 1

   * - model
     - ``core_clk`` tree path, min to max
     - ``cfg_clk`` tree path, min to max
   * - ``pre_top_slow.lib``
     - 423.7 to 524.6 ps
     - 503.2 to 528.3 ps
   * - ``pre_top_typical.lib``
     - 321.6 to 398.1 ps
     - 372.3 to 392.0 ps
   * - ``pre_top_fast.lib``
     - 262.9 to 327.3 ps
     - 295.1 to 313.4 ps

The figures are for a rising edge at zero input slew, from the models of
``make handoff`` on the build of ``38581a9``.

The models' delay arcs (clock to output) carry nominal delays and take the
chip's own late and early derates, as the engine's own sign-off applies
them.
Their setup and hold arcs already contain the engine's 5% derates on its
internal paths, so a derate of timing checks must not be applied to them.
A model is exact only without a driver at its ports.
With the constraints' BUFx4 on every input, each port's slack in the model
and on the routed top differed by up to 9.1 ps at SS and 5.9 ps at FF
(``make handoff-timing`` on the build of ``38581a9``), because the driver
sees the lumped pin capacitance in the model and the port wire on the
routed level.
On the ports timed against ``core_clk`` most of it comes from
``core_clk``, through its 153 um wire to the first clock buffer.


Resets
======

``core_rst_n`` and ``cfg_rst_n`` are asynchronous, active low, on M5 at
the centre of the south edge.
Each enters a two-stage synchronizer of its own domain, which asserts
within two cycles of the pin and releases two cycles after it.
From the pin to the synchronizer each is bounded to 714 ps without clock
latency and has no hold check.
The models cannot carry that bound, so they show a setup arc against the
clock port for the reset pins instead.

A core reset alone empties every ring, lane queue, held-op register, the
scan queue and the scan in flight, every hazard entry and held query, and
the merge trees, and sets ``NEXT_STAMP``, ``OFFSET_BOUND`` and the core's
counts and information registers to their reset values.
It leaves ``MAX_OFFSET`` and the contents of the record macros alone, and
the AXI4-Lite port stays in service.
A cfg reset alone returns ``MAX_OFFSET`` to its default and empties the
AXI4-Lite slave while the core runs on.
No port is ready while the logic behind it is in reset, and the readies
of the core ports rise ten cycles after the first edge that samples
``core_rst_n`` high, as the interface document's section Resets at the
ports gives in full.

``core_rst_n`` must be held low for at least 7 ``core_clk`` edges that
sample it low, and ``cfg_rst_n`` for at least 4 ``cfg_clk`` edges.
Both may be asserted together, each for its own minimum.
At power-up ``core_rst_n`` must be released at least one ``cfg_clk``
cycle after ``cfg_rst_n`` is asserted, so that the AXI4-Lite slave has
left its unknown start state before the core can take a register write.
After both domains have been reset once, either reset may come alone at
any time.
The specification's section Resets derives these lengths stage by stage,
and the interface document's section Resets at the ports states them for
verification.


Scan and modes
==============

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - ``scan_en``
     - constraints
   * - ``func``
     - 714 and 1428 ps
     - 0
     - ``pre_top_func.sdc``
   * - ``shift``
     - 10 ns each
     - 1
     - ``pre_top_shift.sdc``

The engine has 312 chains, ``scan_in[311:0]`` to ``scan_out[311:0]``,
with 116,769 flops and no chain longer than 379 flops (``make
scan-shift-top`` on the build of ``38581a9``).
Bits 0 to 38 are the top's own ``core_clk`` chains (348 or 349 flops),
bit 39 its ``cfg_clk`` chain (152 flops, timed against ``cfg_clk``), and
bits 40 + 34 p to 73 + 34 p the 34 chains of partition p (378 or 379
flops).
The flops of the reset synchronizers are on no chain.
Each chain shifts one bit a cycle at 100 MHz with ``scan_en`` high.
The scan flop has only an inverted output, so a chain with an odd number
of inversions on its path delivers its data inverted.
195 chains do, and ``pre_top_chains.rpt`` gives each chain's polarity.
In ``func`` the partitions' chains are gated off at the top, so their
``scan_out`` bits read 0.
The scan ports take 357 ps in ``func`` and 3 ns in ``shift``.

The written constraints keep every exception of the mode but lose the
reasons, which are these.

.. list-table::
   :header-rows: 1
   :widths: 32 14 54

   * - exception
     - mode
     - reason
   * - ``set_case_analysis`` on ``scan_en``
     - both
     - 0 in ``func``, 1 in ``shift``
   * - setup false path from ``scan_in``
     - ``func``
     - With ``scan_en`` low the ports reach only scan inputs of flops and
       partition scan inputs behind gates that ``scan_en`` opens. Their
       hold stays timed.
   * - max delay of 714 ps from ``core_rst_n`` and ``cfg_rst_n``, without
       clock latency, and no hold
     - both
     - asynchronous inputs into their synchronizers


Record macro
============

Every record macro is ``fakeram_256x64`` of the ASAP7 kit (256 words of
64 bits, pins on its left edge on M4), two to a lane for the two banks of
a 128-bit record, eight to a partition and 64 to an engine.
The withdrawn 256x128 shape appears in no view, netlist or layout.
The kit has no layout for the macro, so its cell in each GDS is empty
and must be replaced by the memory's own layout in the chip's merge.
The kit also gives the macro a typical timing view only.
Its delay is therefore taken from that view at every corner with a 10%
derate either way.
Every figure that rests on it is an estimate, which includes the
partition's paths through the macros in its SS and FF models, the power
above and the drop that follows from it.


Known limits
============

* The project's own equivalence check of the routed partition against
  its RTL (``make equiv-part``) gives no proof since the partition's clock
  tree is built level by level, because it cannot pair the tree's copies
  of clock gates; sign-off's equivalence check and gate-level simulation
  pass on the same netlist (build of ``38581a9``).
* The timing models are for the mission mode only. Scan shift at the chip
  is timed from the netlists, parasitics and ``_shift.sdc``.
* There is one extraction for every corner, because ASAP7 has one set of
  rules.
* A model differs from its routed level by up to 9.1 ps once a driver is
  put on its ports (see Clocks).
* The top's model gives ``axi_arvalid`` 7.5 ps less hold slack at SS than
  the routed top, and 2.2 ps less at FF, where the check's bound is 2 ps.
  The model is the more pessimistic, and the cause has not been found.
* The reset pins' bound without clock latency is in the constraints only,
  not in the models.
* The 3% drop is all taken by the engine's limits (see Power).
* M9 is closed over the supply straps in the abstract, so they are reached
  from above only.
* The record macros are empty cells in the GDS. The kit gives the macro a
  typical view only, so every figure that rests on a macro is an estimate
  (see Record macro).
* A scan in which lanes hold separated sequence ranges can take up to about
  twice its length, as the specification's section Limits of the deferred
  phase states.


Checks and rebuilding
=====================

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - command
     - result
   * - ``make handoff``
     - every view above from the routed levels, building them first from a
       clean checkout (39 s on the built levels of a clean clone of
       ``2007c37``, in its CI run)
   * - ``make handoff-timing``
     - each level's SS and FF models against the routed level, port by
       port
   * - ``make handoff-abstract``
     - each abstract against its routed DEF in size, pins, layers, sides,
       closed layers and the routed metal in the edge strip
   * - ``make handoff-macros``
     - the record macros in every view, 8 in each partition and 64 in the
       engine by netlist and by layout, and no 256x128 name
   * - ``make handoff-check``, ``make handoff-faults``
     - the three checks, and their runs on damaged copies (a changed arc,
       a moved pin, a 256x128 name, a missing macro), which must fail

The timing check compares every port's worst setup and hold slack on the
routed level with that on the model, in the port groups of the interface
(``ref``, ``ord``, ``rq``, ``hz``, ``axi``, ``scan`` and the resets at the
top, and downlink, uplink, scan and reset in the partition).
The specification's section Hand-off views derives its bounds, 2 ps as the
model is written and 20 ps with the constraints' drivers.
On the build of ``38581a9`` the 5,000 compared slacks of the top agreed
within 1.1 ps as written and 9.1 ps with the drivers, but for the hold
slack of ``axi_arvalid``, in which the model is 7.5 ps more pessimistic
than the routed top at SS and 2.2 ps at FF, so the check fails (see Known
limits); the partition's 2,960 agreed within 0.5 and 2.0 ps.
The abstract check found both abstracts equal to their DEFs in size and
pins, every partition pin on its south edge, 300 top pins west, 168 east,
106 north and 629 south, and the closed layers without an opening.
The macro check counted 8 macros in the partition's netlists and layout
and 64 in the engine's, and no 256x128 name in any of the 22 views.
In the CI run on a clean clone of ``2007c37`` each check also rejected
its damaged copy, as it must.
The typical models are not compared, and the shift mode has no model.
