# expect: FAIL slvt_share
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_R$} $name _ASAP7_75t_SL swapped]} {
    $inst swapMaster [$db findMaster $swapped]
  }
}
