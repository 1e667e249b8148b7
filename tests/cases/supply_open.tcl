# expect: 1 supply pins off the grid nets
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
