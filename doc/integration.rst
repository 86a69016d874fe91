.. ============================================================================
.. integration.rst : notes for the chip's top-level owner
.. ============================================================================

=================================
Gismondine-CR integration notes
=================================

1 Hand-off views
================

The block is delivered as one flat hard macro, ``gismondine_cr``. The table
lists the views and the make target that builds each from a clean checkout.

==================  ==============================================  ===============
view                file                                            target
==================  ==============================================  ===============
layout              build/gismondine_cr/views/gismondine_cr.gds     ``make views``
abstract            build/gismondine_cr/views/gismondine_cr.lef     ``make views``
timing, slow        build/gismondine_cr/views/gismondine_cr_ss.lib  ``make views``
timing, fast        build/gismondine_cr/views/gismondine_cr_ff.lib  ``make views``
netlist with scan   build/gismondine_cr/views/gismondine_cr.v       ``make views``
parasitics          build/gismondine_cr/views/gismondine_cr.spef    ``make views``
constraints         constraints/func.sdc, shift.sdc, capture.sdc    committed
==================  ==============================================  ===============

Each timing view is written in an OpenROAD session of its own with one corner
loaded, from constraints without a driving cell on the clock ports. With several
corners loaded, the fast view gets the slow clock-to-output delays and hides hold
misses at the top.

2 Pins and edges
================

The north edge carries the front-end partition's frozen pin order, with the
channelizer input and the timing-recovery output interleaved bit by bit, and
the two clock pins at its centre. The register port, test and reset pins lie on
the west edge. Signal pins are on M4 (west) and M5 (north). The block uses M1 to
M7 for signals; M8 and M9 carry its power straps, which the chip's bumps feed
directly. The block's origin goes on a point of the chip's 50 um bump
lattice, so that its eight VDD and seven VSS bumps stand over its M9 strap
pairs (specification, section 10); placed elsewhere, its drop figure no longer
holds.

3 Clocks and resets
===================

clk_smp and clk_ch enter at the north centre and each passes its own clock
controller next to the pin, so the top's tree ends at these two pins. The
block's insertion delay, controller included, is reported in the README's
target table. clk_ch and clk_smp are asynchronous inside the block; the top
needs no exception between them beyond the block's own.

Both resets are asserted asynchronously and may be applied alone. The top must
hold rst_smp_n and rst_ch_n low together for at least four cycles of each clock
at power-up, because the crossing buffer's flush handshake starts from a known
state only then.

4 Test
======

scan_clk, scan_en and test_mode come from the chip's test controller. The
tester holds scan_clk low while scan_en changes. In capture mode each clock
controller releases exactly two functional pulses after scan_en falls. The
eight chains are listed in the scan netlist. Chains invert, because the kit's
scan flip-flop has only an inverted output.

5 Power
=======

The specification allows 3% static drop per rail. It assumes 3 mW for each
256x64 macro and the register file and 5 mW for each 256x128 macro and the
64x256. The top's own drop adds to the block's, so the top must keep its share
within what the chip allows less the block's figure in the README.
