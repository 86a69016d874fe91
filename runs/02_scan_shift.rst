.. ============================================================================
.. 02_scan_shift.rst : scan shift simulation of the placed netlist
.. ============================================================================

=====================================
Run 02: scan shift through the chains
=====================================

``scripts/scan_shift.sh`` writes the netlist of a placed database, simulates
1,500 cycles of scan_clk in shift mode in Icarus (test_mode = 1, scan_en = 1,
random bits on all eight scan_in pins) and finds, for each chain, the one delay
at which scan_out repeats scan_in, inverted or not. The lengths must add up to
the scan flip-flops in the netlist.

It ran on the placed database of the six-lane RTL (``make place``, placed at
06:52 on 2026-12-20, rtl/ as in commit ceb6b34 with the history clear fix). It
took 8 minutes per run.

==========  ========  ===========  =====================================
chain       domain    flops        output
==========  ========  ===========  =====================================
0 to 5      clk_smp   1,072 each   not inverted
6           clk_smp   1,068        not inverted
7           clk_ch    1,097        inverted
total                 8,597        equal to the netlist's scan flops
==========  ========  ===========  =====================================

``SCAN-SHIFT PASS``. Every hop passes through the QN-only SDFH flip-flop, so a
chain with an odd number of flops inverts.

The same script on a copy in which ``tests/cases/scan_fault.tcl`` feeds the
501st flop of chain 3 from scan_in[3] reported chain 3 as 572 flops and
``SCAN-SHIFT FAIL`` (lengths add up to 8,097 of 8,597), as it should.

An earlier run on the eight-lane placement failed to build, because the flow
named the scan_clk feed buffers as their own output nets, which Verilog does
not allow in one scope. The script renames instances in its run-time copy of the
netlist, and the flow now names the buffers apart (run 05).
