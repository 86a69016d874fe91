# ============================================================================
# model_load.tcl : how a top reads the model's output pins
# ============================================================================
# Usage: LIB=MODEL PORT=scan_out[0] sta -no_splash -exit scripts/model_load.tcl
# The block stands alone in a top whose port takes the sign-off load. The
# net's load shows whether the output pin's capacitance is added to it.
read_liberty $::env(LIB)
set port $::env(PORT)
set bus [lindex [split $port {[}] 0]
set file [open /tmp/model_load_top.v w]
puts $file "module top (clk_smp, clk_ch, out);
  input clk_smp, clk_ch;
  output out;
  wire \[7:0\] word;
  gismondine_cr block (.clk_smp(clk_smp), .clk_ch(clk_ch), .$bus\(word\));
  assign out = word\[[string trim [lindex [split $port {[}] 1] {]}]\];
endmodule"
close $file
read_verilog /tmp/model_load_top.v
link_design top
create_clock -name clk_smp -period 1033.4 [get_ports clk_smp]
set_propagated_clock [all_clocks]
set_output_delay 0 -clock clk_smp [get_ports out]
set_load 10 [get_ports out]
report_net block/$port
report_checks -to [get_ports out] -fields {cap slew} -digits 2
