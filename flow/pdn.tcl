# ============================================================================
# pdn.tcl : power grid from M1 rails to M9 bump straps
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48  -pitch 10.8 -offset 1.0

# The chip's bumps stand on a 50 um lattice from the block's origin, VDD and
# VSS alternating like a chessboard (specification, section 10). M8 and M9
# carry the bump current across the die in 2 um straps, the widest that M8
# allows, in pairs every 6.25 um, so that a third of each layer belongs to
# each rail and a pair is centred on every bump row and column.
set bump_pitch  50.0
set top_pitch   [expr {$bump_pitch / 8}]
set top_width   2.0
set top_spacing [expr {$top_pitch / 2 - $top_width}]
set block       [ord::get_db_block]
set dbu         [expr {double([$block getDbUnitsPerMicron])}]
set core_left   [expr {[[$block getCoreArea] xMin] / $dbu}]
set core_bottom [expr {[[$block getCoreArea] yMin] / $dbu}]
set first_strap [expr {$bump_pitch / 2 - $top_pitch / 4}]
set m8_offset   [expr {fmod($first_strap - $core_bottom + 100 * $bump_pitch, $top_pitch)}]
set m9_offset   [expr {fmod($first_strap - $core_left + 100 * $bump_pitch, $top_pitch)}]
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset $m9_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen spaces V6 cuts 34 nm apart and the rule deck wants 45
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
# Default V8 arrays break the GDS wire check. Six by six cuts hold a
# crossing's resistance under 0.2 ohm.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114} -max_rows 6 -max_columns 6

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------
# The SRAM supply pins are horizontal M4 bars across each macro. Dense M5
# straps feed every bar at about 1 um intervals, M6 collects them, and M7
# straps at twice the core's density carry the macro's current up to M8. The
# register file draws 12 mA through 8.4 um of width, the densest load here.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12  -spacing 0.072 -pitch 1.08 -offset 0.5
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.48  -pitch 2.7  -offset 0.8
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid macros -layers {M7 M8}
