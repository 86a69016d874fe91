# ============================================================================
# slvt_fault.tcl : placed database with every RVT cell made SLVT
# ============================================================================
read_db $::env(ODB)
set db [ord::get_db]
set block [ord::get_db_block]
# Spare gates are dont_touch and keep their threshold voltage
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} continue
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin]} {
    set master [$db findMaster $twin]
    if {$master ne "NULL"} { $inst swapMaster $master }
  }
}
write_db $::env(FAULTY)
