.. ============================================================================
.. runs.rst : table of flow runs
.. ============================================================================

=========
Flow runs
=========

The table lists every flow run that decided something. Slack is the worst of
func mode at SS for setup and at either corner for hold, after the stage named.

=====  ======  ==============  =========  ====  =========  ========  =====  ===========  ======  ============  ==================
run    lanes   stage reached   WNS        TNS   hold WNS   overflow  DRC    area (um2)   cells   hold buffers  ECO
=====  ======  ==============  =========  ====  =========  ========  =====  ===========  ======  ============  ==================
00     8       placement       +9.1 ps    0     +19.7 ps   n/a       n/a    19,388       n/a     n/a           none
04     6       global route    +18.1 ps   0     +15.0 ps   0         1,181  18,559       n/a     n/a           none
06     6       clock trees     +74.4 ps   0     -1.1 ps    n/a       n/a    18,559       n/a     n/a           none
07     6       clock trees     +84.9 ps   0     +3.3 ps    n/a       n/a    18,559       n/a     n/a           none
08     6       clock trees     +90.9 ps   0     +10.1 ps   n/a       n/a    18,559       n/a     n/a           none
09     6       GDS, sign-off   +53.9 ps   0     -0.7 ps    0         0      18,664       70,211  4,853         1 buffer to RVT
10     6       GDS, sign-off   +37.1 ps   0     +4.9 ps    0         0      18,686       66,727  1,133         none needed
11     6       GDS, sign-off   +37.1 ps   0     +4.9 ps    0         0      18,686       66,727  1,133         none needed
13     6       GDS, sign-off   +37.1 ps   0     +4.9 ps    0         0      18,686       66,727  1,133         none needed
14     6       GDS, sign-off   +38.0 ps   0     +4.9 ps    0         0      18,686       67,314  655           none needed
15     6       GDS, sign-off   +45.5 ps   0     +5.1 ps    0         0      18,686       67,328  654           none needed
16     6       routing         -0.02 ps   n/a   n/a        n/a       n/a    18,713       n/a     n/a           14 VT swaps
17     6       GDS, sign-off   +0.8 ps    0     +8.0 ps    0         0      18,713       67,577  n/a           none needed
18     6       GDS, sign-off   +23.1 ps   0     +3.4 ps    0         0      18,713       67,609  716           1 hold buffer
19     6       GDS, views      +23.1 ps   0     +3.4 ps    0         0      18,713       67,609  716           1 hold buffer
20     6       GDS, sign-off   +23.1 ps   0     +3.4 ps    0         0      18,713       67,609  716           1 hold buffer
=====  ======  ==============  =========  ====  =========  ========  =====  ===========  ======  ============  ==================

Area is the synthesized area with the 10,216 um2 of macros. Run 00's figures
use ideal clocks. Runs 06 and 07 reran only the clock-tree step on run 04's placement; their
hold figures are shift mode at FF (func and capture: +10.7 and +8.7 ps). Run 04's DRC figure is the detailed router's violation count
after its third iteration, where the run was stopped. The other records are the model's detection study (run 01)
and the project's own checks on the run 04 placement (runs 02 and 03).
Run 08 is the clock-tree stage of a full build that was stopped in detailed
routing when the RTL changed; run 09 is the full build of the packed-array
RTL to GDS with the whole sign-off, whose DRC figure is the detailed router's
final count (sign-off's drc check passed), and whose hold figure is before the
threshold-voltage ECO. Run 10 is the frozen RTL built by ``make`` with the
power grid sized from a current budget, macro clock buffers and scan chains
restitched by clock leaf; its cells and hold buffers are counted on the final
database. Run 11 is release 1.0.1, ``make signoff`` from a clean checkout of
commit 9185472 at eight threads; its final DEF and synthesized netlist equal
run 10's line for line, apart from their date lines. The ECO demonstration
on run 10's database (run record of run 11) is not a row, since it is no
build of the release. Run 12 rewrote only the timing views, with an early
view per corner, from run 11's layout, so it has no row either. Run 13 is
release 1.0.2, ``make signoff`` from a clean checkout of commit cc0769a at
eight threads, whose stage figures equal run 10's; the ECO demonstration on
a copy of its routed database (run record of run 13) is not a row. Run 14
is a trial build of the release 1.1 flow (commit e541367) with spare cells,
whose 67,314 cells include the 1,053 spares and whose sign-off failed on
electrical alone; its area is the synthesized area, to which the spares add
106 um2. Run 15
adds the global-route repair margin (commit fdd6f0c) and rebuilt from run
14's clock-tree database; its sign-off passed. Runs 16 to 20 build the
revised RTL (commit 056d407); run 16's setup is the routed figure before
the eco stage, which crashed there and, mended, swapped 14 cells to reach
+60.5 ps on a copy of that database; its hold was not read. Run 17 failed sign-off on the clock-pin slew. Run 18 is
release 1.1, with clock leaves split by slew; run 19, the clean build of
the same commit, equals it and its sign-off failed on the same two checks
as run 18's first. Run 20 is release 1.1 signed off by one ``make
signoff`` from a clean checkout of commit 5d80015; its figures, netlists
and final DEF equal run 18's. The hold-margin trial on a copy of run 18's
routed database (run record of run 20) is not a row. Runs 17 to 20 read
hold after the eco stage, from sign-off or, for run 19, from the flow.
