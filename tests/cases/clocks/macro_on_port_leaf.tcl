# expect: FAIL macro_leaf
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
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set pin [$inst findITerm clk]
    $pin disconnect
    $pin connect $leaf
    break
  }
}
