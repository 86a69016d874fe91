.. ============================================================================
.. 06_clock_balance.rst : clock roots and delay buffers after the tree
.. ============================================================================

==========================================================
Run 06: clock roots and delay buffers after the clock tree
==========================================================

Run 04's clk_smp tree missed both targets at SS: 122.1 ps of spread and
572.2 ps of insertion. The tree of run 04 was read on a copy of its database.

Causes found:

* To balance the tree, the builder put delay buffers (about 30 ps each, four
  shared and two on lane 0) ahead of the correlator lanes' clock gates, lining
  the gates' clock pins up with the free registers. The gate and the three
  levels below it (about 115 ps) came on top, so the 1,968 registers of the
  lanes arrived at 520 to 572 ps against 450 to 500 ps for the rest.
* Of the insertion at SS: 25 ps from the port, 61 ps in two buffers that the
  builder put on the port net although the clock select sits 1 um from the
  pin, 94 ps in the AO222 clock select driving 65 um to the tree's root, and
  eight buffer stages of about 35 ps.

Change. ``flow/post_cts.tcl`` now removes the builder's buffers on the two
clock port nets, then removes delay buffers one at a time for as long as the
clock's spread at SS falls, re-estimating parasitics in between (up to three
rounds; this run removed 6 port-net cells and 10 delay buffers). The ORFS
clock-tree step ran on a copy of run 04's placed database on four threads.

=====================================  ======================  ======================
figure, clock-tree stage               run 04                  run 06
=====================================  ======================  ======================
clk_smp arrivals, SS                   450.1 to 572.2 ps       405.6 to 469.2 ps
clk_smp spread, SS / FF                122.1 / 82.5 ps         63.6 / 56.4 ps
clk_ch arrivals, SS                    284.1 to 328.0 ps       242.3 to 263.4 ps
clk_ch spread, SS / FF                 43.9 / 40.3 ps          21.1 / 26.6 ps
func and capture setup SS, hold SS/FF  +74.4, +31.8 / +10.7    unchanged
shift setup SS, hold SS / FF           +346.7, -3.3 / +1.4     +379.4, +1.9 / -1.1
hold buffers                           5,207                   4,790
cells                                  70,902                  70,467
=====================================  ======================  ======================

Skew now meets 80 ps in both domains at the clock-tree stage. Insertion at SS
is still 119 ps over the 350 ps target for clk_smp. The shift-mode hold miss
of 1.1 ps at FF ends at scan_out[7], whose budget counts from scan_clk's mean
arrival while clk_ch now arrives 40 ps earlier; the later hold repair is
expected to take it. Not yet run: global route and sign-off on this tree.

Next for insertion: a BUFx16f beside the clock select to drive the trunk
(that stage takes 94 ps), and larger sink clusters (CTS_CLUSTER_SIZE 30,
diameter 60 gave 185 clusters and one level less in a trial whose latencies
were not measured).
