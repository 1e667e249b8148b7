# expect: FAIL leaf_port_registers
set block [ord::get_db_block]

# Leaf net of the boundary register behind s2m_drs_data[0]
set net [[$block findBTerm {s2m_drs_data[0]}] getNet]
while {1} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
    }
  }
  if {[$inst findITerm CLK] ne "NULL"} break
  set net [[$inst findITerm A] getNet]
}
set leaf [[$inst findITerm CLK] getNet]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set input [[$iterm getInst] findITerm A]
      $input disconnect
      $input connect $leaf
    }
  }
  break
}
