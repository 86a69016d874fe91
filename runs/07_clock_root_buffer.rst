.. ============================================================================
.. 07_clock_root_buffer.rst : root buffer and larger sink clusters
.. ============================================================================

===============================================
Run 07: clk_smp root buffer and larger clusters
===============================================

After run 06, clk_smp's latest register still arrived at 469.2 ps at SS,
against the specification's 350 ps. Run 06 had put 94 ps in the AO222 clock
select, which drove the 65 um trunk to the tree's root itself, and 6 to 8
buffer levels under 499 sink clusters.

Change, all three in one run:

* ``flow/clock.tcl`` puts a BUFx16f (``smp_clock_root_buffer``) beside the
  clk_smp clock select before the tree is built, so that the select drives
  only that buffer. clk_ch keeps its direct drive, since it met its targets
  and an earlier clk_ch arrival eats into its shift hold.
* ``flow/cts.mk`` sets CTS_CLUSTER_SIZE to 30 and CTS_CLUSTER_DIAMETER to 60:
  185 leaf buffers instead of 499, five to six levels instead of six to seven,
  16 dummy loads instead of 412.
* CTS_BUF_LIST is BUFx16f, BUFx12f, BUFx8 and BUFx4.

The ORFS clock-tree step ran on a copy of run 06's placed database on four
threads (12 minutes 46 seconds). The three parts were not tried apart.

======================================  ======================  ======================
figure, clock-tree stage                run 06                  run 07
======================================  ======================  ======================
clk_smp arrivals, SS, func              405.6 to 469.2 ps       347.0 to 407.2 ps
clk_smp arrivals, SS, capture           418.4 to 482.1 ps       359.6 to 419.8 ps
clk_smp spread, SS / FF                 63.6 / 56.4 ps          60.2 / 47.8 ps
clk_ch arrivals, SS                     242.3 to 263.4 ps       228.3 to 245.2 ps
clk_ch spread, SS / FF                  21.1 / 26.6 ps          16.9 / 23.3 ps
func and capture setup SS, hold SS/FF   +74.4, +31.8 / +10.7    +84.9, +15.2 / +8.7
shift setup SS, hold SS / FF            +379.4, +1.9 / -1.1     +445.7, +27.6 / +3.3
scan_clk spread, SS, shift              227.0 ps                177.6 ps
hold buffers                            4,790                   5,073
cells                                   70,467                  69,508
======================================  ======================  ======================

clk_smp's insertion is 57 ps over the target at SS in func mode (70 ps in
capture, where the controller's gate adds its delay), with skew and every
other clock figure within the targets. Where the rest goes has not been
traced; the 22 delay buffers that ``flow/post_cts.tcl`` keeps on clk_smp and
the sink buffer size the builder chose are the next places to look. The
figures rest on placement parasitics; global route and sign-off have not run
on this tree.
