# expect: FAIL leaf_distance
set block [ord::get_db_block]
set die [$block getDieArea]
set step [expr {60 * [$block getDefUnits]}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  foreach iterm [[[$inst findITerm rclk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  lassign [$buffer getLocation] x y
  set x [expr {$x + $step < [$die xMax] ? $x + $step : $x - $step}]
  $buffer setLocation $x $y
  break
}
