# ============================================================================
# hold_buffers.tcl : hold buffers counted by the endpoint they delay
# ============================================================================
# Usage: ODB=DATABASE openroad -no_splash -no_init -exit scripts/hold_buffers.tcl

read_db $::env(ODB)
set block [ord::get_db_block]

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Chain ends below a hold buffer
proc endpoints {inst} {
  set found {}
  set pending [list $inst]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set output [$current findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    foreach port [$net getBTerms] { lappend found "port [$port getName]" }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[is_buffer $load] && [string match hold* [$load getName]]} {
        lappend pending $load
      } else {
        lappend found [list $load [[$iterm getMTerm] getName]]
      }
    }
  }
  return $found
}

# Chain start above a hold buffer
proc chain_source {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]]} { return port }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || ![string match hold* [$driver getName]]} { return cell }
    set inst $driver
  }
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
array set count {}
set total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr total
  set class "register data"
  foreach endpoint [endpoints $inst] {
    lassign $endpoint load pin
    if {$load eq "port"} { set class "output port"; break }
    if {[[$load getMaster] isBlock]} { set class "macro input"; break }
    if {$pin in {SI SE}} { set class "scan path"; break }
    if {[string match *synchronizer* [$load getName]]} { set class "crossing"; break }
  }
  if {$class eq "register data" && [chain_source $inst] eq "port"} { set class "input port" }
  incr count($class)
}

puts [format "hold buffers: %d" $total]
foreach class [lsort [array names count]] {
  puts [format "  %-14s %6d" $class $count($class)]
}
if {$total == 0 && ![info exists ::env(ALLOW_NONE)]} {
  puts "note: no cell named hold*"
}
