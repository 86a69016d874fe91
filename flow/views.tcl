# ============================================================================
# views.tcl : slow and fast Liberty and RC for standalone sessions
# ============================================================================
# CORNER in the environment loads that corner alone, as timing views and
# per-corner clock figures need.

set view_corners [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : {slow fast}}]
define_corners {*}$view_corners
set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach corner $view_corners {
  set tag [dict get {slow SS fast FF} $corner]
  foreach flavour {L R SL} {
    foreach file {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SEQ_%_220123.lib SIMPLE_%_211120.lib.gz} {
      read_liberty -corner $corner $libs/asap7sc7p5t_[string map [list % ${flavour}VT_${tag}_nldm] $file]
    }
  }
  foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeregfile_64x64} {
    read_liberty -corner $corner $libs/$macro.lib
  }
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
