.. ============================================================================
.. 18_clock_leaves.rst : clock leaves split by slew, trial and release builds
.. ============================================================================

==============================================
Runs 18 and 19: clock leaves split by slew
==============================================

Run 17 failed sign-off's clocks check on the clock-pin slew alone: 65.2 ps
at TT against 60 ps on 11 pins of one leaf of lane 3's gated clock. That
leaf's buffer, a BUFx16f, drove 30 sinks in two groups about 70 um apart,
although the tree builder's cluster diameter was 60 um.

18 Trials at the clock-tree and global-route stages
====================================================

Every trial started from one placed database, built by ``make place`` from
an empty build folder at commit f1983cf, whose RTL and flow equal run 17's
(commit 00fd7a2), so that its trees are run 17's. Each trial was judged at
global route: the worst slew at a register's clock pin at SS on
global-route parasitics, read by an OpenROAD session of its own. The
script stays outside the repository; its figures are no sign-off figures.

====  =====================================  ==========================================
trial change                                 result at global route
====  =====================================  ==========================================
a     cluster diameter 45 um in place of     81.2 ps on a leaf of lane 2's gated clock,
      60 um (tree builder)                   whose sinks span 80 um in y; setup +5.1 ps
b     each leaf net whose estimated sink     the timer kept the old slews after each
      slew at SS exceeds 45 ps split into    split, so later rounds split the same nets
      two by a second buffer in parallel     again (24 splits); stopped
c     as b, with the timer told of the       6 leaves split; 64.4 ps on the leaf with
      changed network before each round      the farthest sink (43.5 ps on placement
                                             parasitics); setup +3.2 ps
d     as c at 40 ps, every net of the        splits cascaded onto the upper levels (53
      tree's buffers, not leaves only        splits, one net at 141.7 ps in round 3);
                                             stopped at the clock-tree stage
e     as c at 40 ps, leaf nets only          9 leaves split; 51.3 ps on registers,
                                             55.5 to 58.3 ps on the macro clock pins as
                                             in run 17; setup +2.4 ps, hold +26.9 ps
====  =====================================  ==========================================

Trial e is commit 982a41a. A further trial routed the clock nets of trial
a's tree on M4 to M7 by ``set_routing_layers -clock`` ahead of global
route; its database was byte for byte trial a's, so the setting had no
effect in this flow and was dropped.

The lane clock gates' trees show why the clusters spread. Each lane's
registers stand in several places over the bank's region, and the tree
under each gate has three levels of buffers. In trial a, lane 2's gate
drove its first buffer 45 um away (145.4 ps at the gate's output on
global-route parasitics), and the level-1 net to five leaf buffers up to
60 um apart brought the farthest leaf buffer's input to 129.6 ps (placement
parasitics). Splitting a leaf lowers its own load, not the slew at its
input. The worst register pins of trial e, 51.3 ps, sit on an unsplit leaf
of lane 3 that read 28.5 ps on placement parasitics; the slew at its
buffer's input was not read.

18 Build and sign-off
=====================

Run 18 continued trial e's database through detailed routing, the eco
stage, the GDS and the views with ``make signoff`` at eight threads; its
placement had been built from an empty build folder, and every later stage
ran with the flow of commit 982a41a. Detailed routing ended with no
violation. Routed hold at FF missed by 4.4 ps on one endpoint, which no
threshold-voltage swap mended, so the eco stage added one buffer and
rerouted two nets:

::

    eco fast before: setup WNS 360.9 ps, hold WNS -4.4 ps, 0 slew and 0 capacitance violations
    [INFO FLW-0961] eco: pass 1, 1 cells added, 0 resized or moved, 2 nets to reroute, 0 to restore
    [INFO FLW-0962] eco: pass 1, 2 nets rerouted in 221 s, 0 routing violations, 0 antenna violations
    eco fast after pass 1: setup WNS 360.9 ps, hold WNS 3.4 ps, 0 slew and 0 capacitance violations

The first sign-off, at commit 982a41a, ended in SIGNOFF FAIL with 27
checks passed: rebuilt failed on the committed views, which were run 17's,
and clocks failed only on its demand that the pending row of a met check
be removed. Commit 0c99942 takes run 18's views and drops the row, and
``signoff run --record`` there, on the same build, ends in SIGNOFF PASS.
The project's own checks passed all 39 steps on the build. The table
compares run 17 and run 18 (sign-off at SS, FF and TT as named).

=============================  ======================  ======================
figure                         run 17                  run 18
=============================  ======================  ======================
clock-pin slew at TT           65.2 ps, 11 pins over   44.2 ps, none over
setup at SS                    +0.8 ps                 +23.1 ps
hold at FF                     +8.0 ps                 +3.4 ps (shift)
clk_smp skew, every sink, SS   not recorded here       69.7 ps
cells in the final layout      67,577                  67,609
power, workload at TT          98.6 mW                 98.7 mW
sign-off                       SIGNOFF FAIL            SIGNOFF PASS
=============================  ======================  ======================

Excerpts are in runs/18/signoff.txt, runs/18/own_checks.txt and
runs/18/flow.txt. Hold at FF is the thinnest margin, +3.4 ps on a shift
path from scan_in[0] and +7.8 ps in func and capture.

19 Clean make signoff
=====================

Run 19 is ``make signoff`` from a clean checkout of commit 982a41a with an
empty build folder at eight threads, started while run 18 was routing. Its
stage figures equal run 18's (67,609 cells, setup +23.1 ps at SS, the same
eco repair from -4.4 to +3.4 ps of hold at FF), and its LEF, Liberty and
SDC views equal the views committed at 0c99942 byte for byte (cmp). Its
sign-off, which ended after the release commit, gave run 18's first
verdict: SIGNOFF FAIL with 27 passed, failing rebuilt (the views at commit
982a41a were run 17's) and clocks (the pending row of the met slew item).
