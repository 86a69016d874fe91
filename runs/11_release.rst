.. ============================================================================
.. 11_release.rst : release 1.0.1 build, views, ECO and mutants
.. ============================================================================

=========================================================
Run 11: release 1.0.1, timing views, ECO and test closure
=========================================================

Release 1.0.1 keeps run 10's RTL, floorplan, power grid and clock trees. It
changes how the timing views are written, makes the ECO stage's repair by
new cells route to a signed-off layout, and answers the five mutants that
survived release 1.0.

1 Timing views
==============

Release 1.0's views failed ``make compare-views`` at both corners. Before
anything was changed, ``scripts/view_terms.tcl`` split the worst arc of each
port group on run 10's database into the parts of the routed block's path
(runs/10/view_terms_slow.txt and view_terms_fast.txt). The table gives them
at SS, all in ps at the 10 fF sign-off load. The model column is the 1.0
table read at 10 fF, as the 1.0 comparison read it.

=============  =======  =======  ========  =====  ========  ======  ========  ======  ========  =====
arc            latency  clk-Q    logic     port   1.0       + pin   + port    + OCV   sign-off  1.0.1
                                           net    model     cap     net R     derate
=============  =======  =======  ========  =====  ========  ======  ========  ======  ========  =====
tr_q[4] r      341.6    0.1      79.6      22.6   411.1     +29.9   +2.9      +22.2   466.1     466.0
reg_rdata[13]  356.9    0.3      71.2      14.6   425.7     +13.9   +3.4      +22.1   465.1     465.1
reg_ack r      353.4    0.0      394.8     16.1   745.8     +13.9   +4.6      +38.2   802.5     802.4
scan_out[0] r  381.3    1.9      105.8     98.3   493.2     +81.5   +12.6     +29.4   616.6     616.7
=============  =======  =======  ========  =====  ========  ======  ========  ======  ========  =====

Three terms make the difference. OpenSTA's model writer times each output at
its driver and puts the port net's wire (25.4 fF on scan_out[0]) into the
output pin's capacitance. A top adds that capacitance to the load of the net
it drives: ``scripts/model_load.tcl`` puts the 1.0 model in a one-instance
top, where the net on scan_out[0] reads 35.44 fF (25.44 plus the 10 fF
load) and the arc 574.7 ps. The 1.0 comparison read the table at 10 fF
alone, which was its own error in that term. Read with the pin capacitance,
the model still misses the wire's resistance (12.6 ps on scan_out[0], whose
port net alone takes 98.3 ps). The writer also leaves out the
derates. The latency, clock-to-Q and logic columns show that the launch
clock and the register itself were modelled right. There is no
reconvergence credit on a port path, since the launch or capture at the
port has no clock path in the block.

The input arcs differ only by the derates. Their parts at SS follow.

========  ======  =============  ======  ======  ======  =====  =======  ========  ========  =====
clock     check   port           1.0     data    clock   check  + data   + clock   sign-off  1.0.1
                                 model                          derate   derate
========  ======  =============  ======  ======  ======  =====  =======  ========  ========  =====
clk_smp   setup   reg_addr[5] f  -95.0   148.1   261.3   18.2   +7.4     +13.1     -74.6     -74.6
clk_ch    setup   ch_i[1] f      10.9    124.7   130.7   16.9   +6.2     +6.5      23.7      23.7
clk_ch    hold    ch_i[1] f      24.8    121.9   140.7   6.0    +6.1     +7.0      37.9      37.9
========  ======  =============  ======  ======  ======  =====  =======  ========  ========  =====

A cell derate at the top scales delays but never a setup or hold check, so
no derate applied to the instance could restore these. The fix is in
flow/handoff.tcl. The writer still gives the view its pins and arcs. Every
output is then timed again at each load of its table with its wire in place,
its capacitance is set to 0, and every arc takes the derated figure that
sign-off reads, with flow/port_timing.tcl giving the constraints that both
the writer and the comparison use. The top applies no derate of its own to
the instance (integration notes, section 2.1). The comparison's tolerance
stays 5 ps. Its fault case now makes scan_out[0]'s rising table 6 ps short,
and the comparison fails on it with
``FAIL scan_out[0] clock to output rise against sign-off timing: -6.0 ps``.

On run 10's database the new views passed at both corners, the worst arc
0.4 ps from sign-off's timing at SS and 0.2 ps at FF, with 350 arcs each.
Each corner's view takes 10 to 11 minutes on two threads and 1.3 GB.

2 ECO repair by new cells
=========================

Release 1.0's ECO stage had repaired timing only by threshold-voltage swaps.
Its repair by new cells, tried on run 10's routed database with a planted
hold margin of 8 ps (``ECO_HOLD_MARGIN=8``, a setting of the stage that is 0
in the release build), left 14 nets to reroute and was stopped in the
detailed router's first pass at 20.4 GB after 24 minutes. Its log
(runs/11/eco_excerpt.txt) shows where the time and memory went. Pin access
ran over all 242,313 pins in 10 minutes 55 seconds, and although only 160
guides remained and the fillers had been removed, the first pass reached
10.5 GB a tenth in, more than a full route of the block at that point
(8.8 GB). The router was ripping up and routing the whole block again.

flow/eco_repair.tcl now routes the changed nets in a session of its own,
read from DEF with the technology and cells from LEF, where every other
wired net (67,805) is held as special wires. Pin access then covers 29,180
pins in 13 seconds. The routed nets' wires are spliced back into the
database statement by statement. The router does not check corner spacing
against special wires, so the first attempt left one M3 corner-spacing
violation between _000613_ and _000638_ that sign-off's routing check
found. Each round is now checked in a third session with all nets regular,
and a violation on a changed net becomes an obstruction for the next round,
up to three rounds. The repair also left one net (_001188_) with its old
pins but no wires, which the first version of the wire comparison caught;
such a net now gets its old wires back.

The table gives the three attempts on run 10's database at a margin of
8 ps.

=======================  ==========================  ===================  ==========================
figure                   attempt 1                   attempt 2            attempt 3
=======================  ==========================  ===================  ==========================
cells added              7 BUFx2, 5 Vt swaps         same                 7 BUFx2, 5 Vt swaps
nets rerouted, restored  14, 1                       stopped              14, 1
router violations        1, 4, 0                     stopped              1, 4, 0, then 1, 0
per pass
check after each round   none                        read a stale design  1, then 0
wall time, eco and       25:46                       stopped              35:27 (ECO 20:50,
final stages                                                              final 14:36)
peak memory              8.1 GB                      stopped              6.7 GB ECO, 8.0 GB final
sign-off                 routing fails (corner       not run              drc, lvs, routing and
                         spacing, M3)                                     timing pass
=======================  ==========================  ===================  ==========================

After attempt 3 the flow and sign-off agree: setup +37.1 ps at SS, hold
+5.0 ps at FF (sign-off +4.95 ps). The planted margin was not reached.
repair_timing reported 8.05 ps, but its change on the worst endpoint, a
register-file data input reached through _001188_, is the one that came
back undone, so that endpoint keeps +4.95 ps. This was not analysed further.

``make compare-wires`` writes DEF from the routed and the ECO'd database and
fails if any net that the ECO did not touch has moved. On attempt 3 it
compared 67,846 nets, 14 touched, and found none moved. Its fault case
(``make compare-wires-fault``) shifts one segment of an untouched net by
36 nm, and the comparison then fails with ``MOVED: _000000_``. With the
margin at 0, the stage's database is byte-identical to run 10's.

The whole sign-off of the ECO'd database ran in a folder of its own
(build/signoff/eco_demo, not recorded, its configuration a copy of the
block's with [files] pointing at the ECO'd build). It ended in SIGNOFF FAIL
with 29 checks passed, drc, lvs, routing and every timing check among them,
and one failed: rebuilt, which compares the committed views with the views
under build/gismondine_cr/views/, still those written by release 1.0's
flow/handoff.tcl. The ECO'd layout has no views of its own, and a changed
layout needs new views before it is delivered.

.. image:: 11/eco_demo.png

The picture shows the seven new cells (red) and the fourteen rerouted nets
(white) in a 47 x 22 um window of the ECO'd layout.

3 Mutants
=========

Release 1.0 left five survivors of sign-off's draw, 6, 16, 29, 95 and 96,
while both bars were met. For each, what it changes at the ports was worked
out first (design review, section 3).

- 96 (the turn count loaded outside its phase-1 cycle) shows only when a
  channel's sweep result is written in the very cycle in which its
  frame_pos 0 pair is decided. The acq420 run now opens with that race,
  found in simulation, and checks the CH_FREQ step from SWEEP to TRACK
  against the bench's own sweep. The mutant is caught.
- 16, 29 and 95 change no port. Each is proved so by SymbiYosys k-induction
  under tests/proofs/, with broken variants that must fail
  (``make proofs``: 8 of 8 verdicts, 9 of 9 with the 14-minute control).
- 6 changes when the ch\_ port reopens after a second rst_ch_n during the
  first flush's acknowledge, and may add a flush, all within the interface
  specification's 40-cycle reopening rule. 640 double-reset trials in a
  scratch simulation broke no rule in either design. It stays uncaught.

The sign-off of the function checks at commit c023726, on run 10's
netlists (which run 11 reproduced), passed design, bench, coverage, gatesim
and mutants (runs/11/function.txt): 27 of 30 and 19 of 20 caught, against
bars of 26 and 14, with 96 caught by acq420. All eleven runs take 30.9 s
together.

4 Release build
===============

``make signoff`` ran from a clean checkout of commit 9185472 with an empty
build folder, at the Makefile's eight threads, on a machine that was running
the ECO demonstration, a CI trial and the function sign-off at the same
time. The table gives when each stage ended.

===============================  ========  ==================================
stage                            ended     figure
===============================  ========  ==================================
start                            05:41:51
synthesis                        05:47     68,166 cells
floorplan and placement          06:04     65,146 cells, +82.9 ps, -10.2 ps
clock trees                      06:14
global route                     06:28
detailed route                   08:25     1 h 57 min, 27.4 GB peak
ECO, final, views                08:54     66,727 cells, +37.1 ps, +4.9 ps
sign-off                         09:32     SIGNOFF PASS, 29 passed
own checks                       10:25     31 of 31
===============================  ========  ==================================

The whole run took 4 h 43 min and ``make`` exited 0. The final DEF and the
synthesized netlist equal run 10's line for line apart from their date
lines, the committed views equal the rebuilt ones byte for byte, and the
record written to runs/signoff.csv is unchanged. The comparison of the
views passed at SS (worst 0.4 ps) and FF (worst 0.2 ps), and its fault case
failed as it must (runs/11/own_checks.txt, runs/11/signoff.txt). Run 11's
mutant figures (27 of 30, 18 of 20) are those of commit 9185472's bench,
before the sweep race was added.
