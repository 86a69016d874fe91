# ============================================================================
# north_fault.tcl : database with a timing-recovery port register moved
# ============================================================================

# The tr_lock register leaves the north-east corner for the south-west
# one, in the pin channel of the first history pair, some 380 um from its
# pin and from its leaf buffer.
read_db $::env(ODB)
set block [ord::get_db_block]
set register [$block findInst {formatter.tr_lock$_SDFF_PN0_}]
if {$register eq "NULL"} { error "no tr_lock register" }
set core [$block getCoreArea]
$register setLocation [expr {[$core xMin] + 20000}] [$core yMin]
write_db $::env(FAULTY)
