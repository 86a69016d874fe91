# ============================================================================
# model_fault.tcl : timing model with one setup arc moved
# ============================================================================
# The rising setup arc of ch_i[0] grows by 20 ps, four times the tolerance
# of the comparison with the routed block.
set file [open $::env(LIB) r]
set text [read $file]
close $file

set start [string first {pin("ch_i[0]")} $text]
set arc [string first {timing_type : setup_rising;} $text $start]
if {$start < 0 || $arc < 0 || ![regexp -start $arc -indices {values\("(-?[0-9.]+)"\)} $text -> where]} {
  puts "model_fault: no setup arc of ch_i\[0\] in $::env(LIB)"
  exit 1
}
set value [string range $text {*}$where]
set text [string replace $text {*}$where [format %.5f [expr {$value + 20.0}]]]

set file [open $::env(FAULTY) w]
puts -nonewline $file $text
close $file
