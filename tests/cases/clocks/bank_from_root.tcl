# expect: FAIL macro_window
set block [ord::get_db_block]
set root [[$block findBTerm core_clk] getNet]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set input [[$iterm getInst] findITerm A]
      $input disconnect
      $input connect $root
    }
  }
  break
}
