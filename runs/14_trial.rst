.. ============================================================================
.. 14_trial.rst : trial builds of the release 1.1 flow
.. ============================================================================

====================================================
Runs 14 and 15: trial builds of the release 1.1 flow
====================================================

Run 14 builds the frozen RTL (commit ebf644f) with the flow of commit
e541367 at the Makefile's eight threads, from synthesis to the hand-off
views, and then runs the whole sign-off and the project's own final checks
on it. It is a trial of the flow for release 1.1, built stage by stage in a
build folder seeded with run 13's databases, so it is no release. Its flow
differs from release 1.0.2 (run 13) in four ways, each judged at global
route first: spare-cell clusters after global placement, the chains' ends
and scan port buffers after the clock tree, the order of each chain's clock
leaves, and the macro clock taps.

1 Spare cells
=============

The plan stands in the block specification, section 10.1: 81 clusters on a
20 um grid, each of twelve cells and a tie cell. ``flow/spares.tcl`` makes
them after global placement, and placement legalizes them with the rest.
``scripts/spare_cells.tcl`` measured them on the final database (its table
stands in the specification). Every register has a spare of each type
within 20.3 um, against the check's bound of 24 um. The 1,053 spares are
1.56% of the final layout's 67,314 cells and 0.54% of its cell area, and
the starting utilization is 51.9%, against 51.6% without them.

The fault case (``tests/cases/spare_fault.tcl``) removes the cluster whose
loss leaves a register farthest from the next spare, cluster 6 by the
core's west edge. On the final database the check then fails with every
type between 28.3 and 30.1 um, and names the gap in the clusters'
numbering. A cluster lost from the middle of the grid leaves every register
within about 20 um of its four neighbours, so the bound alone would not
see it; the gap is what catches it. CI runs the check and its fault case on
the global-placement database. ``runs/14/spares.png`` shows the clusters
over the placed block.

A fault case of the CI had to change with the spares: the SLVT fault
(``tests/cases/slvt_fault.tcl``) swapped every RVT cell to SLVT, and
swapMaster refuses a dont_touch spare (ODB-0368). It now leaves them.

2 Scan outputs
==============

In run 13 each scan port buffer stood where scan insertion had left it, on
the end flop of the chain as placed, and the chains were restitched by clock
leaf after the clock tree. scan_out_buffer_0 stood 83 um from its pin and
drove 35.4 fF of wire, and scan_out[0] left the block with a 404.3 ps
transition at SS. The flow's constraints set no limit at output ports, and
sign-off's slew check reads cell pins.

After the tree, ``flow/post_cts.tcl`` now ends each chain on its flop
nearest the scan_out pin, with that flop's leaf last, and moves both port
buffers of the chain to the free site nearest their pins, above the history
macro that faces the scan pins. The global-route repair buffers the long
wire from the chain's last flop where its slew needs it; the last flops
stand 30.6 to 136.2 um from their pins. The flow constraints hold every
output to 160 ps. ``scripts/port_slew.tcl`` reads every output's transition
at SS under the sign-off load of 10 fF. The table gives the scan outputs
and the worst mission output, with sign-off's extraction.

==============  ================  ================
port            run 13            run 14
==============  ================  ================
scan_out[0]     404.3 ps          90.7 ps
scan_out[1]     153.5 ps          93.6 ps
scan_out[2]     266.6 ps          98.2 ps
scan_out[3]     127.7 ps          98.3 ps
scan_out[4]     146.2 ps          97.6 ps
scan_out[5]     203.8 ps          107.7 ps
scan_out[6]     272.4 ps          108.9 ps
scan_out[7]     272.8 ps          111.0 ps
worst mission   158.8 ps tr_q[4]  159.7 ps tr_q[1]
==============  ================  ================

The fault case (``tests/cases/port_slew_fault.tcl``) moves scan_out_buffer_3
back onto the flop of chain 3 farthest from its pin, and the check on
placement estimates then fails with scan_out[3] at 646.9 ps.

The worst mission output reads 0.9 ps above run 13's worst. tr_q[1] is
driven by its port buffer from the floorplan's buffer_ports, and at global
route reg_ack, tr_q[1] and tr_q[3] read 174 to 198 ps against the
flow's new 160 ps limit, which repair_design reported and did not mend.

3 Hold buffers by cause
=======================

Run 13 kept 1,133 hold buffers. ``scripts/hold_causes.tcl`` classes each
by the path it delays, at FF with the extracted parasitics, one session per
mode: the launch and capture clock leaves, the two clock arrivals net of the
reconvergence credit, and the data path's cells and delay without the
buffers. On run 13 it showed three causes that the flow could remove:

- Macro inputs (331 buffers). ``flow/post_cts.tcl`` hung each macro's clock
  buffer two levels above the nearest register leaf, meant to clock the
  macro about 45 ps early, but the buffer's own delay took back what the two
  levels gave: the macros' capture clock came a median 1.9 ps late.
- Leaf changes along a chain (94 buffers in shift) and register data across
  leaves (62 in func), where the capture leaf's clock came later than the
  launch leaf's, by up to 31 ps in shift and 67 ps in func.
- Scan hops on one leaf (183 buffers) that met hold without a buffer but
  fell under the flow's 15 ps repair margin on the clock-tree estimates.

The macro clocks now tap three levels up, and each chain visits its clock
leaves nearest first, where a leaf clocked later than the current one
counts 4 um farther per ps of arrival at SS. The table gives each class in
both runs.

=========================================================  ======  ======
class at FF                                                run 13  run 14
=========================================================  ======  ======
macro inputs                                               331     8
ports, by their budgets (func and shift)                   115     112
synchronizers' first stages, checked by no mode            49      45
scan hop on one leaf, within the 15 ps repair margin       183     154
scan hop to a later-clocked leaf (shift)                   101     74
register data to a later-clocked leaf (func)               62      33
not needed at FF on the extracted block                    70      75
shift paths behind the lane clock gates, untimed in shift  222     154
all                                                        1,133   655
=========================================================  ======  ======

Setup at SS did not suffer: +38.0 ps on the final database (run 13: +37.1
ps), and +10.9 ps at global route (run 13: +23.0 ps) on the tracking loop's
sine table path. ``scripts/hold_buffers.tcl`` counts the same 655 as 396 on
scan paths, 145 on register data, 76 at input ports and 38 at crossings, and
none ahead of a macro pin (run 13: 533, 444, 75, 42 and 39).

Three classes stay as they are. The port buffers follow from the port
budgets, which hold every input from 0 ps after the mean clock arrival. The
same-leaf scan hops meet hold by 9 to 19 ps on the routed block; only a
smaller repair margin on the clock-tree estimates would spare them, which
the flow keeps for every path. The lane-gated shift paths are timed by the
flow's constraints, where scan_en is free, but in shift mode OpenSTA passes
no edge through a clock gate whose enable is held at 1, so the script finds
no path for them there; sign-off times them with its own handling of such
gates. In shift mode the script also reads one path's reconvergence credit
wrongly (the implied uncertainty reads -4.9 ps on one path where the
others read 8.0 ps), so it ends in FAIL on run 14
and the row counts above stand on its CSV.

4 Sign-off
==========

The whole ``signoff run --record`` on run 14's database ends in SIGNOFF
FAIL: 28 checks pass, five have nothing to judge (frozen, antenna, levels,
faults, record), and electrical fails (runs/14/signoff.txt). Run 14's views
were copied into views/ for its sign-off (``make refresh-views``), so
rebuilt passes; they were not committed. The table sets run 14's figures
beside release 1.0.2's.

====================================  ====================  ====================
target                                run 13                run 14
====================================  ====================  ====================
setup, SS with 5% OCV                 +37.1 ps              +38.0 ps
hold, FF / TT / SS                    +4.9 / +17.8 /        +4.9 / +20.5 /
                                      +28.7 ps              +31.5 ps
skew clk_smp, SS / FF                 61.7 / 52.9 ps        59.9 / 48.7 ps
skew clk_ch, SS / FF                  16.0 / 15.7 ps        14.2 / 15.3 ps
insertion clk_smp / clk_ch, SS        326.3 / 181.7 ps      326.9 / 181.9 ps
clock-pin slew at TT                  52.5 ps               46.7 ps
port registers' skew, SS              21.4 / 5.5 ps         14.0 / 7.1 ps
SLVT share                            5.5%                  5.4%
static IR drop, VDD / VSS             1.39% / 1.49%         1.56% / 1.44%
power, workload                       98.4 mW               98.4 mW
throughput                            505.2 per kcycle      505.2 per kcycle
cells, final                          66,727                67,314
wire length                           376,068 um            377,618 um
hold buffers                          1,133                 655
worst slew at a cell pin, SS          within 320 ps         350.5 ps, 36 pins
====================================  ====================  ====================

Some figures are worse than release 1.0.2's. The slew is the failure of
section 5. The VDD drop rose from 1.39% to 1.56%, with its worst point at a
clock-tree load cell in the second history channel (73.7, 42.4 um), still
within the 3% target; this run did not trace it further. clk_ch's port
registers spread 7.1 ps against 5.5 ps, within sign-off's window of 50 ps.
The insertion delays rose by 0.6 ps (clk_smp) and 0.2 ps (clk_ch), within
350 ps, with the tree rebuilt on a placement that now holds the spares. The
final layout has 587 more cells (the 1,053 spares, 478 fewer hold buffers
and 12 more other repair cells) and 1,550 um more wire.
The project's own final checks (``scripts/signoff_checks.sh``) pass all 38
steps on run 14, the four new ones among them: port-slew (every scan_out at
most 111.0 ps, against 159.7 ps for the worst mission output), its fault
case (scan_out[3] at 646.9 ps with its buffer moved back), spare-cells and
its fault case (cluster 6 removed: the gap named, and every type 28.3 to
30.1 um from some register). The views of both corners, late and early,
agree with the routed block within 5 ps. runs/14/own_checks.txt holds the
verdicts and the new checks' tables.

5 A slew miss after routing
===========================

Sign-off's electrical check found 36 pins over the cells' 320 ps at SS,
all loads of one net: net6378, driven by the placement stage's buffer
place6379 (BUFx5) with 65 loads, 175 ps at the driver and 350.5 ps at the
farthest load. On global-route parasitics its loads read 317 ps, so the
global-route repair left it, and the routed wire came about 10% slower.
The layout differs from run 13's from global placement on, where the spares
join it, and run 13 had no net so close to the limit.

Two fixes were tried. The first let the ECO stage start its repair on a
slew or capacitance miss, whose first pass runs repair_design (commit
52d27be). On run 14's routed database it put one buffer on the net, but the
routing of the two changed nets left one corner-spacing violation against
a held net; the keep-out round that follows kept that one violation through
more than 55 router iterations, and the stage had not ended after 38
minutes, so the change was withdrawn (commit d13e185). The second keeps
the global-route stage's repair_design 15% under the slew and capacitance
limits (``flow/pre_global_route.tcl``), where a new buffer is placed and
routed with the rest. Run 15 built the flow of commit fdd6f0c, which adds
this margin, from run 14's clock-tree database on: the global-route repair
mended 18 nets with 29 buffers (run 14: 9 nets, 14 buffers), and the routed
database held no slew or capacitance miss at a cell pin at either corner.
The flow's own 160 ps limit at the outputs still reads one miss there,
tr_q[1] at 160.9 ps, which sign-off does not judge. Its whole sign-off ends
in SIGNOFF PASS with 29 checks passed and the same five not applicable, and
the project's own final checks pass all 38 steps; every scan_out reads at
most 113.4 ps at SS, against 160.9 ps for the worst mission output
(runs/15/signoff.txt and runs/15/own_checks.txt).

================================  ====================  ====================
figure                            run 14                run 15
================================  ====================  ====================
setup, SS                         +38.0 ps              +45.5 ps
hold, FF / TT / SS                +4.9 / +20.5 /        +5.1 / +20.8 /
                                  +31.5 ps              +29.8 ps
worst slew at a cell pin, SS      350.5 ps, 36 pins     within 320 ps
clock-pin slew at TT              46.7 ps               47.3 ps
port registers' skew, SS          14.0 / 7.1 ps         14.4 / 6.6 ps
static IR drop, VDD / VSS         1.56% / 1.44%         1.56% / 1.44%
power, workload                   98.4 mW               98.4 mW
cells, final                      67,314                67,328
hold buffers                      655                   654
wire length                       377,618 um            377,479 um
================================  ====================  ====================

The committed views and runs/signoff.csv come from run 15. Its build
folder was seeded with run 14's databases up to the clock tree, so run 15
is no release either.

6 Not run or not checked
========================

- No clean ``make signoff`` of the flow was run, so there is no release 1.1.
  One, started from commit 52d27be, was stopped in detailed routing
  once that commit's ECO slew repair had stalled on run 14's database.
  Run 14's build folder was seeded with run 13's databases, and two stages
  were marked current by hand after edits that their databases already
  held: comment lines in ``flow/post_cts.tcl``, and ``flow/spares.tcl``,
  whose last edit came before the global placement that used it.
- The views that a release hands off come from a clean ``make signoff``;
  those committed now are run 15's.
- ``scripts/hold_causes.tcl`` ends in FAIL in shift mode on both runs (the
  lane-gated paths that OpenSTA does not time there, and on run 14 one
  misread reconvergence credit), and capture mode was not run.
- The flow's 160 ps limit on outputs is not met by repair at global route
  for reg_ack, tr_q[1] and tr_q[3], which read 174 to 198 ps there; on the
  routed block the worst is tr_q[1] at 159.7 ps. repair_design reports such
  a port and inserts nothing.
- The rise of the VDD drop was not traced.
- Run 15 is no clean build either, and its hold buffers were not classed
  by cause; it differs from run 14 from global route on.
