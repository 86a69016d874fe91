.. ============================================================================
.. 03_capture_pulse.rst : capture pulses in a netlist simulation
.. ============================================================================

==========================================
Run 03: capture pulses of both controllers
==========================================

``scripts/capture_pulse.sh`` simulates the netlist of a placed database in
Icarus in test mode. Four times over, it shifts three scan_clk cycles, lowers
scan_en and counts the rising edges at the output of each clock controller's
clock select during the next 60 ns. It ran on the same placed database as
run 02.

=======  ==================================  ================================
window   clk_smp controller                  clk_ch controller
=======  ==================================  ================================
0 to 3   2 pulses, 1.0340 ns apart           2 pulses, 1.0000 ns apart
=======  ==================================  ================================

``CAPTURE-PULSE PASS``. The testbench's clk_smp half period of 0.5167 ns
rounds to 0.517 ns at 1 ps resolution, hence 1.0340 ns.

On a copy in which ``tests/cases/capture_fault.tcl`` drives the clk_smp gate's
enable from the capture select, the clk_smp controller gave 58 pulses in each
window and the script reported ``CAPTURE-PULSE FAIL``.

Minimum pulse width is left to sign-off's timing check, which judges it in
every mode at both corners; it has not run on a routed database yet.
