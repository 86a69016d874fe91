.. ============================================================================
.. 13_release.rst : release 1.0.2 and the ECO repair in passes
.. ============================================================================

==================================================================
Run 13: release 1.0.2, with the ECO demonstration on its database
==================================================================

Run 13 is ``make signoff`` from a clean checkout of commit cc0769a with an
empty build folder, at the Makefile's eight threads, on a newly set up
machine. Its routed database also served the ECO demonstration of section 1,
made from a copy of it in a build folder of its own while the release build
went on.

1 ECO repair in passes
======================

1.1 Cause
---------

In run 11 the ECO stage's repair by new cells, on the routed database with a
planted hold margin of 8 ps (``ECO_HOLD_MARGIN=8``, 0 in the release build),
held the margin at every endpoint but one, a register-file data input
(bank.u_store.g_macro[1].u_sram.macro/wd_in[57]) that kept +4.95 ps. Its log
shows why. repair_timing reconnected the net _001188_ (from the QN of
bank.u_capture.write_data[57] through an inverter to the macro pin, and the
scan input of staging[203]) without a change, which left the net with no
wire. Timed on estimated parasitics, the net read 5.51 fF where its routed
wire has 3.47 fF, so repair_timing saw +13.06 ps at the endpoint and placed
no buffer there. Once the net had its old wires back, the endpoint read
+4.95 ps. No single repair_timing call on a partly unrouted database can see
this.

1.2 Fix
-------

``flow/eco_repair.tcl`` now repairs in up to three passes. Each pass edits
the netlist, legalizes the new cells, routes the changed nets with every
other net held, and extracts the block in a child session, so that the
database keeps the router's patches. The first pass runs repair_timing.
Each later pass times the extracted block and puts a BUFx2 ahead of the
endpoints of every net whose hold slack is still under the margin
(insert_buffer -load_pins, at the centre of the load pins), or runs
repair_timing again where setup misses. The stage stops when no endpoint is
under the margin.

1.3 Demonstration
-----------------

The demonstration ran ``make ECO_HOLD_MARGIN=8 eco`` and then ``final`` on a
copy of run 13's routed database (build folder of its own, the flow of
commit cc0769a, four threads as the stage fixes). runs/13/eco_excerpt.txt
holds the log lines behind the table.

=======================================  ==========================================
figure                                   run 13
=======================================  ==========================================
threshold-voltage swaps                  5
pass 1: repair_timing                    7 BUFx2 added, 14 nets rerouted, 1 net's
                                         wires restored; hold +5.0 ps after
pass 1: router violations by iteration   round 1: 1, 4, 0 (1 on a changed net in the
                                         check); round 2: 1, 0 (check clean)
pass 2: buffer at endpoints under 8 ps   1 BUFx2 added ahead of the macro pin
                                         wd_in[57], 2 nets rerouted; router: 0
hold after pass 2, FF                    +8.0 ps (func and capture), +8.1 ps (shift)
setup after, SS                          +37.1 ps, unchanged; no repair at SS
time, ECO stage                          15 min 35 s (repair 557 s of it, both passes)
largest process, ECO stage               4.3 GB
time and largest process, final stage    9 min 18 s, 3.4 GB
final database                           66,735 cells (66,727 + 8)
=======================================  ==========================================

The router's figures are for the changed nets alone, each round checked in
a session with all nets regular; a violation found there becomes an
obstruction for the next round. The FLW-0962 line gives the time since the
repair began, not the pass's own time. insert_buffer warned that -net is
ignored where a net has one load pin (RSZ-0069), which is the case here; the
buffer went ahead of that pin as intended. The memory figures are GNU time's
largest single process; the release build's detailed router took 27.2 GB.

``make compare-wires`` wrote DEF from the routed and from the ECO'd database
and compared 67,845 nets: 16 touched by the ECO, 39 cells new, removed or
changed (new buffers, swaps, and the fillers that made room), and 0 moved.
``make compare-wires-fault`` shifted one segment of an untouched net, and
the comparison failed with one moved net, as it must.

runs/13/eco_demo.png shows the eight new cells (red) and the sixteen
rerouted nets (white) in a 74 x 68 um window, drawn by ``make eco-picture``.

The whole sign-off of the ECO'd database ran in its own build folder and
output folder (``signoff run`` at six jobs, not recorded, the block's own
configuration, with the release build's views beside the ECO'd layout for
the rebuilt check). It ended in SIGNOFF PASS with 30 checks passed and four
not applicable (frozen, antenna, levels, faults), drc, lvs, routing and
every timing check among them (runs/13/eco_signoff.txt). Sign-off read hold
at FF as +8.03 ps in func and shift mode, worst at
bank.w0_q_sum[24]$_DFF_P_/D, and setup at SS as +37.07 ps. The record check
compared its 14 figures with runs/signoff.csv and found them within its
bounds (cell area 9,352.3 against 9,351.7 um2, hold 8.03 against 4.95 ps).
The demonstration's database is no release: the margin stays 0 in the
release build, whose layout is that of section 2.

2 Release build
===============

``make signoff`` ran from a clean checkout of commit cc0769a with an empty
build folder, at the Makefile's eight threads, on a newly set up machine that
was also running a CI trial (until 13:05), the ECO demonstration of section 1
(from 14:06) and its sign-off (from 14:32, six jobs). The table gives when
each stage ended, from the databases' and logs' times.

===============================  ========  ==================================
stage                            ended     figure
===============================  ========  ==================================
start                            12:37:46
synthesis                        12:41     68,166 cells
floorplan and placement          12:52     65,146 cells, +82.9 ps, -10.2 ps
clock trees                      12:57     66,539 cells, +57.8 ps, +14.5 ps
global route                     13:05
detailed route                   14:06     1 h 00 min 30 s, 27.2 GB peak
ECO, final, views                14:29     66,727 cells, +37.1 ps, +4.9 ps
sign-off                         14:56     SIGNOFF PASS, 29 passed
own checks                       15:35     34 of 34
===============================  ========  ==================================

The whole run took 2 h 56 min 50 s and ``make`` exited 0. Detailed routing
took half of run 11's 1 h 57 min at the same thread count and the same
result; run 11's machine was shared with more runs, and the two machines
were not compared further. The ECO stage found nothing to mend (hold +4.9 ps
at FF before and after its swaps, setup +37.1 ps at SS), and the hold buffer
count of the final database is 1,133 (``scripts/hold_buffers.tcl``), as in
run 10.

Sign-off ended in SIGNOFF PASS with 29 checks passed and five not
applicable (frozen, antenna, levels, faults, and record); its rebuilt check
found the committed views equal to the rebuilt ones, and the record wrote
its 14 figures to runs/signoff.csv unchanged (runs/13/signoff.txt). The
mutants check caught 27 of 30 and 19 of 20, with survivors 6, 16, 29 and 95
as in the README. The project's own checks passed all 34 steps, the four
comparisons of the timing views among them (worst 0.4 ps, 350 arcs each)
and the two fault cases that must fail (runs/13/own_checks.txt). The
committed analyses under runs/analyses were rewritten by the run and came
out unchanged, and all eight committed views equal the rebuilt ones byte
for byte.
