.. ============================================================================
.. 05_logic_checks.rst : size, structure and crossings before routing
.. ============================================================================

====================================================
Run 05: size, structure and crossings before routing
====================================================

Sign-off's logic checks ran on the globally routed database of run 04, through
a scratch copy of ``signoff/gismondine_cr.toml`` whose ``files.odb`` named that
database (not committed). The first attempt could not read the netlist.

.. code-block:: text

   ERROR structure  yosys exited with 1: final.v:322252: ERROR: Cannot add cell
         `\scan_clk_feed_0' because a signal with the same name was already created

Cause. ``flow/clock_roots.tcl`` gave each scan_clk feed buffer the name of the
net it drives. Verilog keeps instances and nets in one name space, so the
written netlist does not parse. The script now names the buffers
``scan_clk_feed_buffer_N``; for this run the four instances were renamed in a
copy of the database.

The second attempt found 19 unread inputs (reg_wdata[13] to reg_wdata[31]: no
register has a writable bit above bit 12) and 46 crossings with no entry. The
configuration now lists the unread bits under ``[[allow]]`` and the crossings
under ``[[crossing]]``, each with its reason: the register-port request and the
buffer's pointers, flush handshake and overflow level as synchronizers, the
register port's held data as qualified by the synchronized request, and both
reset synchronizers. The third attempt passed.

==========  ====================================================
check       result
==========  ====================================================
size        66,507 synthesized cells (limit 150,000)
structure   7 of 7 items, 19 listed unread inputs
crossings   9 of 9 items in func and capture
equiv       6 of 6 items in 47 s, with scan_en and test_mode 0
==========  ====================================================

The equivalence run compared the globally routed netlist, scan chains
included, with the synthesized one in functional mode; the scan outputs were
not compared, as ``[[inserted]]`` states.

The ``rtl`` check, which matches the netlist's registers with the RTL's, failed
after 309 s.

.. code-block:: text

   FAIL  rtl  4 of 6 items passed
         fail registers: 742 of 8768 registers' next states differ from the RTL:
              pipeline.autocorrelator.history.pin_addr[1][0], ...
         fail macros: 20 of 1287 macro inputs differ from the RTL:
              pipeline.autocorrelator.history.g_macro[4].memory.macro/addr_in[3], ...
         note: 297 registers of the RTL have no partner
         note: 212 registers of the final netlist have no partner

Of its 1,271 unproved points, most are registers without a partner: 174 in the
tracking loop's multiplier, 139 and 100 in the history store, 39 in each lane.
The differing ones lie downstream of those. The likely cause is registers that
synthesis merged or renamed, so that the check compares mismatched pairs; the
synthesized netlist is not suspected, because equivalence with it passes and
the RTL bench passes. This has not been shown. The next step is synthesis
that keeps flip-flop names (splitnets and renaming before the flip-flop
mapping), or a ``[[retimed]]`` list, and a gate-level run of the bench.

Not seen by the check: crossings inside the register file, which takes both
clocks, and the shift mode, which only shifts chains. The crossing-skew test
and the testbench's reset runs cover the buffer's behaviour.
