.. ============================================================================
.. 12_views.rst : early timing views of the released layout
.. ============================================================================

==============================================
Run 12: early timing views for hold at the top
==============================================

Run 12 writes the timing views again from the routed database of runs 10
and 11 (the same layout) with ``flow/handoff.tcl``, one OpenROAD session a
corner at two threads, and compares them with the routed block. No stage of
the layout was rerun.

1 Cause
=======

The views of release 1.0.1 held one clock-to-output delay per output edge,
the latest arrival. A top times hold at a receiving register with the
earliest arrival, so with those views it read every output later than the
block drives it. The comparison's log of run 11 lists both figures. The
table gives the largest and the smallest gap between the latest and the
earliest arrival in sign-off's timing of the routed block, over the 166
clock-to-output arcs of each corner.

=======  =========================  ===========================
corner   largest gap                smallest gap
=======  =========================  ===========================
SS       392.3 ps, reg_ack fall     46.9 ps, scan_out[7] fall
FF       214.6 ps, reg_ack rise     28.5 ps, scan_out[7] fall
=======  =========================  ===========================

The smallest gaps are the 5% early and late derates on the same path. The
largest come from outputs whose earliest and latest changes start at
different registers. At FF, reg_ack's latest path starts at the clk_smp
reset synchronizer and runs through four buffers of the reset tree to the
NOR2 ahead of the port buffer (483.1 ps), its earliest at the acknowledge
register registers.reg_ack_raw (268.5 ps).

A Liberty timing group holds one table per edge. A model with two equal
timing groups on reg_ack, one late and one 200 ps earlier, was read by
OpenSTA in a one-instance top, and both its setup and its hold check took the
first group (482.95 ps and 482.94 ps). The same two tables in two libraries,
read with ``read_liberty -max`` and ``-min``, gave 482.95 ps and 282.94 ps.

2 Fix
=====

``flow/handoff.tcl`` now times each output at every load of its table for
both the latest and the earliest arrival and writes two views per corner
from the same session: gismondine_cr_slow.lib and gismondine_cr_fast.lib
with the latest, gismondine_cr_slow_early.lib and
gismondine_cr_fast_early.lib with the earliest. Input arcs and clock-tree
paths are the same in both. The late views equal those of release 1.0.1
apart from their banner line. ``scripts/compare_views.tcl`` takes the delay
(max or min) of the view it checks, and ``make compare-views`` and the final
checks now compare all four views.

3 Results
=========

The four comparisons pass with 350 arcs each. The largest difference per
port group, model less block, follows.

==========  ================  ========  ========  ========  ========
ports       arc               late SS   late FF   early SS  early FF
==========  ================  ========  ========  ========  ========
ch\_        setup             +0.0 ps   -0.0 ps   +0.0 ps   -0.0 ps
ch\_        hold              -0.0 ps   +0.0 ps   -0.0 ps   +0.0 ps
reg\_       setup             +0.0 ps   -0.0 ps   +0.0 ps   -0.0 ps
rst\_       setup             -0.0 ps   -0.0 ps   -0.0 ps   -0.0 ps
tr\_        clock to output   +0.2 ps   -0.1 ps   +0.2 ps   -0.1 ps
reg\_       clock to output   +0.2 ps   -0.1 ps   +0.1 ps   +0.1 ps
scan_out    clock to output   -0.4 ps   -0.2 ps   -0.4 ps   -0.1 ps
==========  ================  ========  ========  ========  ========

Three inputs made the comparison fail, as they must:

- the FF late view checked as an early one, which is how a top that reads a
  single view per corner would time hold: all 166 clock-to-output arcs fail,
  ``FAIL reg_ack clock to output rise against sign-off timing: +214.5 ps
  beyond 5.0 ps``;
- the SS late view with scan_out[0]'s rising table 6 ps short: ``FAIL
  scan_out[0] clock to output rise against sign-off timing: -6.0 ps beyond
  5.0 ps``;
- an unknown delay name: ``FAIL: DELAY is early, not max or min``.

The first two are steps of ``scripts/signoff_checks.sh``
(compare-views-early-fault and compare-views-fault).

Sign-off's rebuilt check, run alone with the four new Liberty files in the
build folder and under ``views/``, passed 8 of 8 items. The whole
``make signoff`` was not rerun for this change.
