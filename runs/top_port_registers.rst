==========================================
Top: margin for the west ports' registers
==========================================

Cause
=====

With the deferred read phase and 34 scan chains a partition, the top's
sign-off missed setup at SS in three ways, one after the other:

::

  fail output_setup/func/SS: -0.10354 ns, u_requeue.out_data[19]$_DFFE_PP_/QN to scan_out[38]
  fail setup/func/SS: -0.000799 ns, ref_valid to u_intake.ref_epoch[0]$_DFFE_PP_/D; 2 of 30260 endpoints miss

The scan outputs were left out of the flow's setup repair at the mission
clock, although sign-off holds them to the 357 ps port budget in ``func``:
``scan_out[38]`` followed a requeue register across the east end of the
die through thirteen slew buffers.
The west input paths were left about 1 ps because the tree clocks some of
their capture registers (``ref_epoch``, ``ord_open``) about 50 ps before
the mean arrival from which the budgets count (the reference register at
698.9 ps, ``ref_epoch[0]`` at 608.7 ps).
The ECO could not mend that: its estimate read those paths 14 ps better
than sign-off, and it may not change the clock tree.

Fix
===

* ``flow_sdc.tcl``: the scan outputs stay timed at the mission clock.
* ``top_post_cts.tcl``: behind the tree, after the constraints are read
  again, the registers that capture from ``ref_`` and ``ord_`` inputs with
  under 25 ps of setup slack get one ``BUFx4`` on their leaf net
  (50 registers on 18 leaf nets).
* The ECO's setup margin goes from 15 to 30 ps (``TOP_ECO_SETTINGS``).

Delaying all 449 such registers with ``BUFx2`` was tried first: setup met,
but 132 port registers then lay more than 35.7 ps from the mean and 70
clock pins had over 60 ps of slew at TT, so the selection by slack and the
stronger buffer were taken.
A selection by the tree's estimated arrival found none: behind the tree the
estimate put all 449 within 4 ps of the mean.

Figures
=======

.. list-table::
   :header-rows: 1

   * - build
     - setup SS
     - hold FF
     - flat setup SS
     - skew across the hierarchy
   * - new partition views, scan outputs untimed
     - -103.5 ps (``scan_out[38]``)
     - +10.5 ps
     - -178.3 ps
     - 90.4 ps (partition tree built level by level)
   * - scan outputs timed, no delay buffers
     - -0.8 ps (``ref_valid``)
     - +10.2 ps
     - not run
     - not run
   * - all 449 delayed (``BUFx2``)
     - +0.7 ps
     - +4.4 ps
     - not run
     - clocks check failed (port skew, clock slew)
   * - 50 delayed (``BUFx4``), ECO margin 30 ps
     - +17.1 ps
     - +2.5 ps
     - +6.9 ps
     - 146.2 ps, clocks check failed (port skew)
   * - 28 delayed (``BUFx4``), only those before the mean
     - +7.7 ps
     - +9.3 ps
     - +6.9 ps
     - 141.4 ps, clocks check passed

Second selection
================

With 50 registers delayed, sign-off's clocks check failed on port skew:

::

  fail port_skew/func/SS/core_clk: u_intake.ref_hold[151] ... 15 of 782 port registers over 35.7 ps

Some of the 50 registers already sat at or after the mean arrival, and the
buffer pushed them past the 35.7 ps that a port register may lie from it.
The delay now goes only to registers with under 25 ps of setup slack that
the tree also clocks before the mean arrival of ``core_clk`` (731.3 ps in
the flow's estimate): 28 registers on 12 leaf nets.

::

  top_post_cts: 28 of 449 port registers on 12 leaf nets delayed, mean arrival core_clk 731.3 ps
  pass setup/func/SS: 0.007738 ns, ord_data[101] to u_intake.slot[1][101]$_DFFE_PP_/D
  pass hold/func/FF: 0.009302 ns, ord_valid to u_intake.ord_open$_DFF_P_/D
  pass port_skew/func/SS/core_clk: 0.035642 ns (at most 0.0357), u_intake.less_03$_DFF_P_/CLK at 0.692, mean 0.6564

Setup at SS gave back 9.4 ps of the first selection's margin, and port
skew passes with 0.06 ps to spare, on a register that the buffers do not
touch.
The skew across the hierarchy is 141.4 ps against its 120 ps target and
stays in the pending list: the latest register of the top is
``u_intake.less_03`` at 697.1 ps and the earliest partition flop lies at
555.7 ps (``make skew`` on the build of ``9710579``).

The top was built again at ``4299ceb``, after the intake's change to
``OFFSET_BOUND``, with the same flow: the step then delayed 35 of the 449
registers on 10 leaf nets, and the full sign-off run passed with setup
+8.8 ps at SS, hold +7.1 ps at FF and port skew 35.0 ps against 35.7 ps
(runs/signoff_excerpts.rst).
