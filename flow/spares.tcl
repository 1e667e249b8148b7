# Spare cells for metal-only changes, added after global placement

# Every 20 um square of the core gets spare groups worth at least 1.5% of the cell area that global
# placement put there. A group holds two NAND2, two NOR2, two inverters, an AOI21, an AOI22 and a
# scan flop, and stands at the centre of the square's cells, from where detailed placement
# legalizes it.
set db [ord::get_db]
set dbu [$block getDefUnits]
set square [expr {20 * $dbu}]
set spare_share 0.015
set group_masters {
  nand2 NAND2x1_ASAP7_75t_L nand2 NAND2x1_ASAP7_75t_L nor2 NOR2x1_ASAP7_75t_L nor2 NOR2x1_ASAP7_75t_L
  inv INVx1_ASAP7_75t_L inv INVx1_ASAP7_75t_L aoi21 AOI21x1_ASAP7_75t_L aoi22 AOI22x1_ASAP7_75t_L
  flop SDFHx1_ASAP7_75t_L
}
set group_area 0
foreach {kind master_name} $group_masters {
  incr group_area [[$db findMaster $master_name] getArea]
}

# Cell area and centre of the cells in each square
set core [$block getCoreArea]
set squares {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set key [list [expr {($x - [$core xMin]) / $square}] [expr {($y - [$core yMin]) / $square}]]
  if {![dict exists $squares $key]} {
    dict set squares $key {0 0 0 0}
  }
  lassign [dict get $squares $key] area sum_x sum_y count
  dict set squares $key [list [expr {$area + [$master getArea]}] [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr count]]
}

# Spare groups
# Gate inputs and flop data inputs are tied low by a tie cell of the square. Gates and tie cells are
# kept from the resizer. Flops stay free, since the clock tree builder must buffer their clock, and
# take core_clk and the scan enable, so that the chains pick them up.
set clock [[$block findBTerm core_clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set spare_area 0
set spare_count 0
set kept {}
dict for {key figures} $squares {
  lassign $figures area sum_x sum_y count
  set groups [expr {int(ceil($spare_share * $area / $group_area))}]
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set prefix "spare_[lindex $key 0]_[lindex $key 1]"
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] "${prefix}_tie"]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set low [odb::dbNet_create $block "${prefix}_low"]
  [$tie findITerm L] connect $low
  lappend kept $tie
  for {set group 0} {$group < $groups} {incr group} {
    set index 0
    foreach {kind master_name} $group_masters {
      set spare [odb::dbInst_create $block [$db findMaster $master_name] "${prefix}_${group}_${kind}_$index"]
      $spare setLocation [expr {$x + $index * 540}] [expr {$y + $group * 270}]
      $spare setPlacementStatus PLACED
      foreach iterm [$spare getITerms] {
        if {![$iterm isInputSignal]} continue
        switch [[$iterm getMTerm] getName] {
          CLK { $iterm connect $clock }
          SE { $iterm connect $scan_enable }
          SI {}
          default { $iterm connect $low }
        }
      }
      if {$kind ne "flop"} {
        lappend kept $spare
      }
      incr spare_area [[$spare getMaster] getArea]
      incr spare_count
      incr index
    }
  }
}
puts [format "spares: %d cells of %.1f um2 in %d squares" $spare_count [expr {$spare_area / double($dbu * $dbu)}] [dict size $squares]]

# Supplies first, since a dont_touch cell takes no new connection
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
