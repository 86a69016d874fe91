# ============================================================================
# capture_exceptions.tcl : capture-mode exceptions, reasons and endpoints
# ============================================================================
# Usage: ODB=DATABASE [SDC=FILE] OUT=FOLDER
#        openroad -no_splash -no_init -exit scripts/capture_exceptions.tcl
# Unconstrained endpoints are the constrained-capture step's check.

# Which paths an exception covers is the same at every corner
read_db $::env(ODB)
set ::env(CORNER) slow
source flow/views.tcl
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/capture.sdc"}]
set out $::env(OUT)
file mkdir $out
set failed 0

proc fail {message} {
  puts "FAIL $message"
  set ::failed 1
}

# ----------------------------------------------------------------------------
# Exceptions and the comment paragraph above each
# ----------------------------------------------------------------------------
# A paragraph is a run of lines without a blank one. Its leading comment is
# the reason of every command in it, as crossings.sdc pairs a bound with its
# hold false path under one comment.
proc exceptions {file} {
  set found {}
  set paragraph 0
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set reason {}
  set command ""
  set number 0
  foreach line $lines {
    incr number
    if {$command ne ""} {
      append command " " [string trimright [string trim $line] \\]
      if {[string index [string trim $line] end] ne "\\"} {
        lappend found [list $file $start $reason $command]
        set command ""
      }
      continue
    }
    set text [string trim $line]
    if {$text eq ""} {
      set reason {}
      set paragraph 0
    } elseif {[string index $text 0] eq "#"} {
      if {!$paragraph} { lappend reason [string trim [string range $text 1 end]] }
    } elseif {[regexp {^source\s+(constraints/\S+\.sdc)} $text -> included]} {
      lappend found {*}[exceptions $included]
      set paragraph 1
    } elseif {[regexp {^(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_clock_groups|set_disable_timing)\M} $text]} {
      set paragraph 1
      set start $number
      set command [string trimright $text \\]
      if {[string index $text end] ne "\\"} {
        lappend found [list $file $start $reason $command]
        set command ""
      }
    } else {
      set paragraph 1
    }
  }
  return $found
}
set listed [exceptions $sdc]

# ----------------------------------------------------------------------------
# Capture mode
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Paths that an exception's -from, -through and -to select, its objects
# found as the SDC finds them
proc exception_words {args} { return $args }

proc covered {command} {
  set kind [lindex [split $command] 0]
  set words [uplevel #0 "exception_words [string range $command [string length $kind] end]"]
  set options {}
  set side max
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    switch -- $word {
      -from - -to - -through - -rise_from - -fall_from - -rise_to - -fall_to {
        lappend options [string map {-rise_ - -fall_ -} $word] [lindex $words [incr index]]
      }
      -hold { if {$kind ne "set_false_path"} { set side min } }
      default {}
    }
  }
  if {$kind eq "set_min_delay"} { set side min }
  if {$kind eq "set_false_path" && "-hold" ni $words && "-setup" ni $words} { lappend options -unconstrained }
  set endpoints {}
  foreach path [find_timing_paths {*}$options -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
    dict set endpoints [get_full_name [get_property $path endpoint]] [get_property $path endpoint_clock]
  }
  return $endpoints
}

set excepted {}
set rows {}
foreach entry $listed {
  lassign $entry file line reason command
  set kind [lindex [split $command] 0]
  if {$kind in {set_clock_groups set_disable_timing}} {
    set endpoints {}
  } elseif {[catch {covered $command} endpoints]} {
    fail "$file:$line: $kind could not be traced: $endpoints"
    set endpoints {}
  }
  dict for {endpoint clock} $endpoints { dict set excepted $endpoint 1 }
  set text [join $reason " "]
  if {$text eq ""} { fail "$file:$line: $kind has no written reason" }
  lappend rows [list $file $line $kind [dict size $endpoints] $text $command]
  puts [format "%s:%d %s covers %d endpoints: %s" $file $line $kind [dict size $endpoints] $text]
}
if {![llength $rows]} { fail "$sdc: no exception found, which capture mode cannot be without" }

# ----------------------------------------------------------------------------
# Endpoints of both fast domains
# ----------------------------------------------------------------------------
set handle [open design.json]
set design [read $handle]
close $handle
# An endpoint shows once in each path group that it ends, so it is counted
# by name
set seen {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set clock [get_property $path endpoint_clock]
  dict set seen [get_full_name [get_property $path endpoint]] [expr {$clock eq "" ? "unclocked" : [get_property $clock name]}]
}
set counts {}
set summary {}
dict for {endpoint clock} $seen {
  dict incr counts $clock,all
  if {[dict exists $excepted $endpoint]} { dict incr counts $clock,excepted }
}
foreach clock {clk_smp clk_ch} {
  if {![regexp "\"port\": \"$clock\",\\s*\"period_ns\": (\[0-9.\]+)" $design -> target]} {
    fail "$clock: no period in design.json"
    continue
  }
  set period [get_property [get_clocks $clock] period]
  if {abs($period - 1000.0 * $target) > 0.05} { fail [format "%s: timed at %.1f ps, not the full-frequency %.1f ps" $clock $period [expr {1000.0 * $target}]] }
  set all [expr {[dict exists $counts $clock,all] ? [dict get $counts $clock,all] : 0}]
  set under [expr {[dict exists $counts $clock,excepted] ? [dict get $counts $clock,excepted] : 0}]
  if {!$all} { fail "$clock: no timed endpoint in capture mode" }
  lappend summary [format "capture %s: %d endpoints timed at %.1f ps, %d of them under an exception, %d at the full period" \
    $clock $all $period $under [expr {$all - $under}]]
  puts [lindex $summary end]
}
if {[dict exists $counts unclocked,all]} { puts "capture: [dict get $counts unclocked,all] endpoints bounded by set_max_delay alone" }
foreach row $rows {
  if {[lindex $row 2] eq "set_multicycle_path"} { fail "[lindex $row 0]:[lindex $row 1]: a multicycle path in capture mode" }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
set handle [open $out/capture_exceptions.csv w]
set table [open $out/capture_exceptions.rst w]
puts $handle "# Generated by scripts/capture_exceptions.tcl; do not edit"
puts $handle "file,line,command,endpoints,reason"
puts $table ".. Generated by scripts/capture_exceptions.tcl; do not edit\n"
puts $table ".. list-table:: Capture-mode exceptions, the endpoints each covers and its written reason"
puts $table "   :header-rows: 1\n"
puts $table "   * - Where\n     - Command\n     - Endpoints\n     - Reason"
foreach row $rows {
  lassign $row file line kind count text
  puts $handle [format "%s,%d,%s,%d,\"%s\"" $file $line $kind $count [string map {\" \"\"} $text]]
  puts $table "   * - $file:$line\n     - $kind\n     - $count\n     - $text"
}
puts $table "\n[join $summary \n\n]"
close $table
close $handle

if {$failed} {
  puts "CAPTURE EXCEPTIONS FAIL"
  exit 1
}
puts "CAPTURE EXCEPTIONS PASS: [llength $rows] exceptions, [dict size $excepted] endpoints under them"
