# ============================================================================
# clock_fault.tcl : database with a slow clk_smp root
# ============================================================================
# The sample clock's root buffer becomes an RVT BUFx2, which cannot drive
# the trunk: insertion delay rises far over the target.
read_db $::env(ODB)
set root [[ord::get_db_block] findInst smp_clock_root_buffer]
$root swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
write_db $::env(FAULTY)
