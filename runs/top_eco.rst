==========================
Top closure at four lanes
==========================

The four-lane top (662.58 x 331.29 um) was first built with no change to
the flow but the new die and the exact abstract of the partition.
Its routing check came out clean, and its slack as before.
The runs below were judged by ``signoff run signoff/pre_top.toml --only
slack`` (with ``routing``, ``electrical``, ``clocks``, ``constrained``,
``exceptions`` and ``sdc`` where the table says so).

Abstract at the pin edge
========================

The top's sign-off routing check had found 96 end-of-line keep-out faults
on M5 at the partitions' pin edge::

    Lef58EolKeepOut/M5: _13993_ and inst:u_part0 at 142.128 167.079 um

The partition's own wire onto each pin ran on in the abstract as an
obstruction that touched the pin's end (``OBS M5 134064 84 134088 131``
over ``PIN up_price[29] M5 134064 0 134088 84``), so the top's wire end on
the pin met another object's keep-out.
The abstract now keeps the shapes as drawn within 0.4 um of the edges, and
each M5 obstruction that touches an M5 pin, which is that pin's own wire,
joins the pin (368 of 368).
The routing check has passed on every top since, with 0 faults.

Causes and fixes
================

``top-l4-a`` missed setup by 49.3 ps over 582 endpoints and hold by
39.9 ps over 31.
The worst paths were:

* ``ref_data`` through the ordering of each bid and ask pair into the
  intake's pair registers (110 endpoints), and those registers through the
  second compare into the hazard entries (406 endpoints).
  The four prices are now compared pairwise at the port, six compares side
  by side, and the next cycle only selects (RTL, same band every cycle).
* ``rq_ready`` into the clock-gate enables of the requeue's output, stamp
  and count registers.
  Those registers keep multiplexers now, so ``rq_ready`` meets data pins.
* Hold at scan inputs, which the flow's hold repair could not reach, as it
  stopped at its buffer limit (RSZ-0508 at 9,658 and 12,563 buffers).

A timing ECO on the routed database was added as a stage
(``flow/scripts/top_eco.tcl``, flow variant ``eco``).
On ``top-l4-b`` it cleared hold with 2,266 buffers, but its setup repair
did nothing: the flow timed the scan ports into the partitions at the
mission clock (-50 to -200 ps) and the repair stopped on those ends.
Scan data is judged in shift mode at 10 ns, so the flow leaves the top's
scan ports off its setup, and the mission SDC leaves the setup of paths
from ``scan_in`` to shift mode, with ``make scan-port-paths`` showing that
those ports reach only SI pins and the partitions' scan inputs behind the
AND gates that ``scan_en`` opens.

The placer had drawn the requeue unit to the root merge, 275 um from its
ports, so ``rq_ready`` into the stamp registers still missed by 10.7 ps.
It is held to the east end of the spine now, as the floorplan plans.

The last misses were port paths with 40 to 80 ps of hold to spare at FF
and a few ps of setup missing at SS: the flow's hold repair had padded
them on port budgets fixed when the tree was built.
The ECO reads the constraints again on the routed tree, takes out the
hold buffers on paths within 40 ps of their setup, and repairs setup, hold
and slews (28 pins over 0.32 ns after its first hold repair) twice over.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup, SS
     - hold, worst
   * - top-l4-a
     - four lanes, exact abstract
     - -49.3 ps, 582 endpoints, -9.20 ns
     - -39.9 ps (SS), 31 endpoints
   * - top-l4-b
     - intake compares, requeue on multiplexers, ECO
     - -55.8 ps, 293 endpoints, -4.39 ns
     - -1.1 ps (FF), 1 endpoint
   * - top-l4-c
     - scan ports off the flow's setup
     - -116.6 ps, 32 endpoints (scan_in into SI)
     - met
   * - top-l4-c, mission SDC
     - scan_in setup left to shift mode
     - -10.7 ps, 18 endpoints
     - met
   * - top-l4-d
     - requeue held east
     - -2.6 ps, 1 endpoint
     - met, 28 slews over the limit
   * - top-l4-e
     - ECO reads the constraints again, takes out excess hold buffers,
       repairs slews
     - +1.0 ps
     - -6.1 ps (FF), 1 endpoint

Tried and not kept
==================

* A register net of its own from the spine centre for the top's registers
  (``top-l4-clk``), so that the delay that meets the partitions' registers
  would be common to all the top's registers.
  The tree builder balanced it worse: -113.8 ps setup and -66.0 ps hold
  with 1,712 endpoints at the flow's final report, against -72.3 and -34.3
  on the same netlist with column nets.
* The intake's port registers held to the west end of the spine
  (``top-l4-f``): the flow's final report went from +4.6 to -14.6 ps after
  the ECO, with new misses in the hazard table's gate enables and at
  ``ord_ready``.
* The partition's tree built from BUFx4 and larger only (no BUFx2 delay
  cells): its skew fell from 95.2 to 75.6 ps and its latency from 422 to
  379 ps at SS, setup +14.4 and hold +6.3 ps by the flow.
  It was not taken into the build, because the top would have to be closed
  again on the new views.
* ``set_wire_rc -clock -layer M5`` before the tree: no change at all in
  the built tree.

ECO hold margin
===============

The miss of ``top-l4-e`` (hold -6.1 ps at FF on ``ref_data[3]`` into
``u_intake.ref_hold[3]``) was read again on the routed top with the
partitions' views, one corner a session.
The same endpoint had 186.4 ps of setup to spare at SS and only 0.6 ps of
hold there, so its window was wide and its data path short: the port net
and two input buffers, with one hold buffer that the ECO had added.
The ECO had timed that buffer's wires from its own estimate, at 3 ps of
margin, and the routed wires of the 8,042 nets that it routed again came
out up to 10 ps faster at FF.

The ECO's hold margin was raised from 3 to 12 ps, with every other setting
kept (``top-l4-g``).
Its settings now stand in a file of the build that changes only with them,
so that new margins run the ECO again.

.. list-table::
   :header-rows: 1

   * - item (sign-off)
     - top-l4-e
     - top-l4-g
   * - setup SS / TT / FF (ps)
     - +1.0 / +89.1 / +134.0
     - +1.4 / +88.0 / +133.9
   * - hold SS / TT / FF (ps)
     - +6.2 / -2.1 / -6.1
     - +29.8 / +17.9 / +11.2
   * - ECO cells free to move
     - 5,579
     - 13,547
   * - nets routed again
     - 8,042
     - 20,141
   * - hold buffers in the netlist
     - 23,576
     - 31,145

The slack check of ``top-l4-g`` passes at every corner in both modes
(``signoff run signoff/pre_top.toml --only slack``), and the row for the
top's slack left the pending list.
The router ended with 0 violations.

Open
====

The figures of top-l4-e are those of a clean build (the CI run of
``a764669``, whose flow files are those of the recorded build).
One ECO run on the working build gave another database (-1.0 ps setup and
-5.1 ps hold at sign-off); run again there, and twice at one thread, the
ECO gave the clean build's database, with the same DEF byte for byte, and
the cause of the odd run was not found.

An earlier reading of the last miss put it on a setup and hold window of a
few ps, set by clock gates whose delays scale differently between the
corners.
That was wrong: the endpoint had 186 ps of setup to spare at SS, and the
miss came from the ECO's hold margin (see "ECO hold margin").
