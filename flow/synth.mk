# ============================================================================
# synth.mk : synthesis settings
# ============================================================================

# The stock full- and half-adder map and the area script leave
# multiply-accumulate paths far short of 1 ns at the slow corner.
export ADDER_MAP_FILE      =
export SYNTH_ARGS          = -noabc
export ABC_AREA            = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_HIERARCHICAL  = 0

# The NCO sine table is a 256-entry ROM of 5,632 bits that maps to logic
export SYNTH_MEMORY_MAX_BITS = 8192
