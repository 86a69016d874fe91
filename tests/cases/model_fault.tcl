# ============================================================================
# model_fault.tcl : timing model with one output arc 6 ps short
# ============================================================================
# Every point of scan_out[0]'s rising clock-to-output table loses 6 ps, one
# more than the tolerance of the comparison with the routed block.
set file [open $::env(LIB) r]
set text [read $file]
close $file

set start [string first {pin("scan_out[0]")} $text]
set table [string first {cell_rise(} $text $start]
if {$start < 0 || $table < 0 || ![regexp -start $table -indices {values\("([-0-9., ]+)"\)} $text -> where]} {
  puts "model_fault: no rising clock-to-output table of scan_out\[0\] in $::env(LIB)"
  exit 1
}
set values [split [string map {" " ""} [string range $text {*}$where]] ,]
set shorter [join [lmap value $values {format %.5f [expr {$value - 6.0}]}] ,]
set text [string replace $text {*}$where $shorter]

set file [open $::env(FAULTY) w]
puts -nonewline $file $text
close $file
