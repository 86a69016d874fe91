.. ============================================================================
.. 08_clock_slvt.rst : clock path in SLVT
.. ============================================================================

================================
Run 08: clock path in SLVT
================================

After run 07, clk_smp's latest register arrived at 407.2 ps at SS against
the specification's 350 ps. The controllers' clock selects (AO222x2) and every
clock gate (ICGx1) are instantiated in RVT, the slowest flavour, and the tree
was built from LVT buffers, while the SLVT share of the block stood at 5.8%
against a limit of 35%.

Change, in one run:

* ``flow/cts.mk`` builds both trees from the SLVT buffers BUFx16f, BUFx12f,
  BUFx8 and BUFx4.
* ``flow/clock.tcl`` makes the clk_smp root buffer an SLVT BUFx16f and swaps
  the two clock selects and eight clock gates for their SLVT twins, of the
  same footprint, before the tree is built.

The run is the full build of this revision (``make final`` from an empty
build folder, eight threads), so placement also differs from run 07's: the
scan_clk feed buffers were renamed and the M9 straps moved to the bump
columns. The figures below are from the clock-tree stage, on placement
parasitics with M5 clock wires, as in run 07.

======================================  ======================  ======================
figure, clock-tree stage                run 07                  run 08
======================================  ======================  ======================
clk_smp arrivals, SS, func              347.0 to 407.2 ps       283.3 to 336.5 ps
clk_smp arrivals, SS, capture           359.6 to 419.8 ps       288.6 to 341.8 ps
clk_smp spread, SS / FF                 60.2 / 47.8 ps          53.2 / 49.6 ps
clk_ch arrivals, SS                     228.3 to 245.2 ps       175.0 to 190.2 ps
clk_ch spread, SS / FF                  16.9 / 23.3 ps          15.2 / 11.4 ps
func and capture setup SS, hold FF      +84.9, +8.7 ps          +90.9, +10.1 ps
shift setup SS, hold SS / FF            +445.7, +27.6 / +3.3    +534.7, +1.5 / +6.8
scan_clk spread, SS, shift              177.6 ps                162.0 ps
hold buffers                            5,073                   4,632
cells                                   69,508                  69,064
======================================  ======================  ======================

Both domains now meet the insertion target at the clock-tree stage, with 13.5
ps to spare on clk_smp in func mode and 8.2 ps in capture mode, where the
capture gate adds its delay. The margin is small, so the figure after routing
decides (``scripts/clock_targets.tcl``, one corner a session, in the final
record). ``scripts/clock_targets.tcl`` was seen to fail on a copy of this
database whose clk_smp root buffer was made an RVT BUFx2 (404.7 ps, FAIL).
