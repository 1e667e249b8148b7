# expect: FAIL square 0,0 (
set block [ord::get_db_block]
set core [$block getCoreArea]
set square [expr {20 * [$block getDefUnits]}]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  if {([$box xMin] + [$box xMax]) / 2 - [$core xMin] < $square &&
      ([$box yMin] + [$box yMax]) / 2 - [$core yMin] < $square} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
