============================
Synthesis and the lane count
============================

The partition was synthesized at full size at the slow corner with the
mission-mode constraints, registers kept as written, clock gates inferred
for words of 8 bits or more, and LVT and SLVT cells.
The lane count was then chosen to bring the partition nearest to 36,000
cells, and the scan chain counts were checked against the limit of 400
flops a chain.

Counts
======

.. list-table::
   :header-rows: 1

   * - level
     - lanes
     - cells
     - flops
     - area (um2, macros included)
   * - ``pre_part``
     - 3
     - 33,238
     - 9,054
     - 9,401.2
   * - ``pre_part``
     - 4
     - 44,623
     - 11,936
     - 12,554.6
   * - ``pre_part``
     - 5
     - 55,860
     - 14,819
     - 15,654.7
   * - ``pre_top`` (own cells)
     - 3
     - 46,655
     - 13,737
     - 7,208.5

Three lanes came nearest to 36,000 cells, and the lane count was set to 3.
The top's 13,733 scan flops would make chains of 429 flops with 32 chains
of its own, so the top was given 40 (39 for ``core_clk`` and one for the
152 ``cfg_clk`` flops).
At five lanes the partition would need at least 38 chains.

The three- and five-lane counts come from run-time copies of the package
under ``build/``; no lane count other than the package's was committed.

Port timing in the estimate
===========================

The first build missed the clock by 122 ps::

    Note: [FLOW-040] 44112 cells, 11936 of them registers, area 12583.2; the clock of
    714 ps is missed by 122 ps
    Path from u_downlink.lane_valid[3]$_SDFF_PP0_/QN to dn_ready: ... is needed at
    136.268, slack -121.419

Synthesis had moved every port against the registers by the depth of the
clock tree it expects (157 ps), while the port budgets count from the
registers' mean clock arrival.
Setting the clock latency to 0 for the estimate removed that shift, and the
same RTL then missed by 6 ps.
The first build had also put 72% of the cells in RVT, which the LVT base
does not allow; RVT is now barred but for the clock gate.

.. list-table::
   :header-rows: 1

   * - build
     - slack by the estimate
     - clock gates
     - SLVT share
   * - tree depth at the ports, RVT allowed, gates from 4 bits
     - -122 ps
     - 1,877
     - 2%
   * - no tree shift, LVT and SLVT, gates from 8 bits
     - -6 ps
     - 1,386
     - 15.5%

Not checked here: equivalence of the netlists with the RTL, and timing
after layout, which the placement records give.
