.. ============================================================================
.. 10_closure.rst : frozen RTL to GDS with the new grid and clocks
.. ============================================================================

=====================================================
Run 10: frozen RTL to GDS, power grid and macro clocks
=====================================================

The build ran from an empty build folder on ten threads, from the frozen RTL
through the committed flow, one ``make`` target after the other (synth,
floorplan, global_place, place, cts, global_route, route, eco, final, views).
The outline is now fixed at run 09's die and core. Four changes against run 09
came from its sign-off misses and from the count of its hold buffers.

1 Power grid
============

Run 09 dropped 9.33% on VDD and 7.64% on VSS in sign-off's ir check, with
the chip's bumps as sources. Before any change, the drop was split by layer
with the flow's own analysis (``scripts/grid_drop.tcl``), on run 09's routed
placement and sign-off's power of each instance, by making the layers above
each group lossless. That analysis read 9.38% and 7.98% on run 09's grid, so
it agrees with sign-off to within 0.4 points.

=====================  ===========  ===========
layers added (VDD)     run 09 grid  new grid
=====================  ===========  ===========
M8, V8, M9             5.72%        0.61%
M5 to M7, V5 to V7     2.73%        0.13%
V4                     0.28%        0.02%
M1 to M4, V1 to V3     0.65%        0.58%
whole grid, VDD        9.38%        1.34%
whole grid, VSS        7.98%        1.59%
=====================  ===========  ===========

Most of the drop was in the bump straps: 1.6 um M8 and M9 straps every 25 um
give a mesh of 6.25 ohm per square for each rail, and each of the eight VDD
bumps carries 17.6 mA. The next largest part was the macro grid, where the
register file's 12 mA entered through two M5 straps. The new grid
(specification, section 10) has 2 um M8 and M9 straps in pairs every 6.25 um,
a pair centred on every bump column and row, three straps of each rail under
every pad, and a macro grid of M5 every 1.08 um, M6 every 2.16 um and M7
every 2.7 um, tied to M8. The worst points moved from the register file and
a history macro to the north edge around the clock root buffers.

========================================  ==========================================
run 09 grid                               new grid
========================================  ==========================================
.. image:: 10/grid_run09_VDD.png          .. image:: 10/grid_budget_VDD.png
.. image:: 10/grid_run09_VSS.png          .. image:: 10/grid_budget_VSS.png
========================================  ==========================================

2 Macro clocks and hold buffers
===============================

Run 09 inserted 4,853 hold buffers. ``scripts/hold_buffers.tcl`` classes them
by the endpoint that each chain of buffers delays.

===============  ======  ===================  ==============
class            run 09  run 10, clock trees  run 10, final
===============  ======  ===================  ==============
scan path        3,380   373                  533
register data    1,020   423                  444
macro input      366     39                   39
input port       56      68                   75
crossing         31      42                   42
total            4,853   945                  1,133
===============  ======  ===================  ==============

The macros ask 50 ps of input hold at every corner and were clocked from the
nearest register leaf, which also put their clock pins on leaf nets of up to
82 fF (clock-pin slew 92.1 ps at TT). Each macro clock pin now has its own
BUFx4 SLVT beside it, driven from the tree two levels above its nearest
leaf, about 45 ps ahead of the registers at FF and 60 ps at SS. Placement had
stitched each scan chain by location alone, so consecutive flip-flops sat on
different leaves; the chains are now restitched after the tree so that each
visits one leaf's flip-flops in a row (37 to 65 leaves per chain).

3 Stages
========

The table gives func mode from ``flow/report_timing.tcl``, each corner in a
session of its own.

==============  ======  =========  ========  ========  =====================  ==============
stage           cells   setup SS   hold FF   overflow  clk_smp insertion,     hold buffers
                                                       skew (SS)
==============  ======  =========  ========  ========  =====================  ==============
placed          65,146  +82.9 ps   -10.2 ps  n/a       ideal                  0
clock trees     66,539  +57.8 ps   +14.5 ps  n/a       340.6 ps, 43.8 ps      945
global route    66,707  +23.0 ps   +15.0 ps  0         n/a (flow constraints) 1,133
final           66,727  +37.1 ps   +4.9 ps   0         326.3 ps, 61.7 ps      1,133
==============  ======  =========  ========  ========  =====================  ==============

Run 09 had 69,725 cells and 13.4 ps of hold after the clock trees, and
70,211 cells at the end. Detailed routing took 1 hour 26 minutes on ten
threads (peak 27.8 GB) and ended clean after seven iterations (17,685, 1,932,
1,002, 18, 1, 1 and 0). clk_ch reached 181.7 ps with 16.0 ps of skew. The
ECO stage timed the routed database one corner a session and found nothing
to repair (hold +4.9 ps at FF, setup +37.1 ps at SS, flow constraints), and
the threshold-voltage step after the finishing stage swapped no cell.

The flow's own timing sessions now load one corner each, with the same
libraries, parasitics and derates as sign-off. On the final database they
agree with sign-off to the tenth of a picosecond (worst slack in ps).

=======  ======  ===========  ==============  ==========  =============
mode     corner  flow setup   sign-off setup  flow hold   sign-off hold
=======  ======  ===========  ==============  ==========  =============
func     SS      +37.1        +37.1           +28.7       +28.7
func     FF      +364.2       +364.2          +4.9        +4.9
shift    SS      +512.6       +512.6          +28.7       +28.7
shift    FF      +720.7       +720.7          +4.9        +4.9
capture  SS      +37.1        +37.1           +28.7       +28.7
capture  FF      +364.2       +364.2          +4.9        +4.9
=======  ======  ===========  ==============  ==========  =============

The global-route congestion map shows no gcell over 97.2% outside the macros,
the worst at the register file's pin edge.

.. image:: 10/congestion.png

4 Sign-off
==========

The first finish of run 10 passed the ECO stage's database on after the
stage had extracted parasitics in the same session, which drops the router's
patches. Its whole sign-off (``signoff run``, 10a below) failed drc and
routing on that (23,595 M2 and 1,352 M3 minimum areas, corner spacings and V1
enclosures), and lvs on 4 M2 stubs missing from the GDS. The stage now
extracts in a session of its own and writes no database there.

The 4 missing stubs are 3 nm long with a zero extension at one end. KLayout's
DEF reader joins them and places the zero extension at the other end than
the database does, so 9 nm of metal that the database holds went missing
from the GDS ("Joining path ... because of short-edged begin or end
segments" in the merge log). ``flow/def_stubs.py`` now writes such stubs
with the default extension at both ends before the merge (5 stub ends in
this layout), and the merge log has no such warning. A merge of the mended
DEF passed sign-off's lvs check alone before the full rerun.

The ECO stage, the finishing stage, the views and the whole sign-off then
ran again on the same routed database (``--record``, 10b).

==============  ==================  =================
check           10a                 10b
==============  ==================  =================
drc             fail (patches)      pass
routing         fail (patches)      pass
lvs             fail (4 stubs)      pass
ir              fail (stale row)    pass, 1.39% VDD, 1.49% VSS
clocks          fail (stale row)    pass, slew 52.5 ps at TT
slack           pass                pass, +37.1 ps SS, +4.9 ps FF
gatesim         fail (stale row)    pass, 22 of 22
electrical      fail (stale row)    pass
verdict         FAIL                SIGNOFF PASS, 29 passed
==============  ==================  =================

In 10a ir, clocks, gatesim and electrical failed only because their pending
rows from run 09 had nothing left under them (drop 1.49%, slew 52.5 ps, the
gate-level clock_controllers run and all sixteen scan ports passed); those
rows were removed for 10b. Sign-off's drop reads 9.7 mV on VDD at a leaf clock buffer among the
south-west history macros and 10.4 mV on VSS at the clk_smp root buffer on
the north edge. Power is 98.41 mW on the workload run (77.7 mW of it in the
macros, 42.0 mW of that the specification's assumed macro power). The
worst setup and hold path of each mode and corner are under ``runs/10/``
(``paths_MODE_CORNER.txt``).

The project's own checks (``scripts/signoff_checks.sh``) ran on the same
database. 29 of 31 steps passed, every planted fault among them. The two
that failed are the comparison of the Liberty views with the routed block at
SS and at FF (``scripts/compare_views.tcl``), an open item of the project:
without derates 81 arcs at SS and 57 at FF differ by more than 5 ps, all of
them clock-to-output arcs that the model gives short, by up to 94.1 ps on
scan_out[0] at SS. Skew and insertion per domain, SLVT share (5.5%),
utilization (54.0%), the north port row, the lane broadcast, the capture-mode
endpoints and exceptions (18 exceptions), the power per rail, the drop maps,
four-state, the capture pulses, scan shift through all eight chains and the
crossing skew all passed.

``signoff run --release`` on the same database then passed too: 30 checks,
the record check comparing its figures with ``runs/signoff.csv``.

5 What stays open
=================

* The ECO stage's repair by new cells was tried on run 10's routed database
  with a planted hold margin of 8 ps: after 5 threshold-voltage swaps it left
  14 nets to reroute, and detailed routing grew to 20.4 GB in its first pass
  (at 10% after 4 minutes) and was stopped after 24 minutes. The router
  visits every region of the block even with only the changed nets guided,
  so no time, DRC or antenna figure exists for it yet.
* The Liberty views differ from the routed block's own timing by up to
  94.1 ps on clock-to-output arcs (scan_out[0], SS) and carry no derate on
  their input arcs; see the integration notes.
* The congestion hook in ``flow/global_route.tcl`` needs a session with the
  GUI and wrote no map in the flow; the map above came from
  ``scripts/congestion_map.tcl`` on the global-route database.
* The remaining 533 scan-path hold buffers sit on hops between clock leaves
  and the 444 on register data were not analysed further.
