# Floorplan, pin, supply and scan targets of hdmb, held against a placed database

set database build/hdmb/3_3_place_gp.odb
if {[info exists ::env(FLOORPLAN_DB)]} {
  set database $::env(FLOORPLAN_DB)
}
read_db $database

# A test case edits the database in memory before the checks.
if {[info exists ::env(FLOORPLAN_EDIT)]} {
  source $::env(FLOORPLAN_EDIT)
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDefUnits])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc check {name passed detail} {
  puts [format "%-4s %-20s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}

proc um {value} {
  return [expr {$value / $::dbu}]
}

# Outline
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
check outline [expr {abs($aspect / 1.5 - 1.0) <= 0.01}] \
  [format "die %.2f x %.2f um, core %.2f x %.2f um, width over height %.4f, target 1.5 within 1%%" \
    $die_width $die_height [um [$core dx]] [um [$core dy]] $aspect]

# Utilization
# Flops count at the size of their scan twin, as when the outline was sized, and taps are left out.
set scan_growth [expr {[[$db findMaster SDFHx1_ASAP7_75t_L] getArea] - [[$db findMaster DFFHQNx1_ASAP7_75t_L] getArea]}]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [$master getArea]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![regexp {^(CORE_WELLTAP|ENDCAP|CORE_SPACER)} [$master getType]]} {
    set cell_area [expr {$cell_area + $area}]
    if {[string match DFFHQN* [$master getName]]} {
      set cell_area [expr {$cell_area + $scan_growth}]
    }
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ([$core dx] * double([$core dy]))}]
check utilization [expr {abs($utilization - 52.0) <= 2.0}] \
  [format "%.1f%% (cells %.0f um2, macros %.0f um2), target 52 +- 2" $utilization \
    [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}]]

# Macro masters and count
set counts {}
foreach inst $macros {
  dict incr counts [[$inst getMaster] getName]
}
check macro_count [expr {$counts eq {fakeram_256x128 4 fakeregfile_64x64 8} ||
                         $counts eq {fakeregfile_64x64 8 fakeram_256x128 4}}] \
  "found $counts, target 4 fakeram_256x128 and 8 fakeregfile_64x64"

# Macros inside the core, apart, on the site grid and fixed
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set site_height [[$row getSite] getHeight]
set misplaced {}
set off_grid {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend misplaced "$name outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $site_height} {
    lappend off_grid "$name off the site grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend misplaced "$name not fixed"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [string compare $name [$other getName]] < 0 &&
        [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend misplaced "$name overlaps [$other getName]"
    }
  }
}
set misplaced [concat $misplaced $off_grid]
check macro_legal [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? [join [lrange $misplaced 0 3] ", "] : "12 macros inside the core, apart, on the site grid, fixed"}]

# Keep-outs
# No row may come within 2 um of a macro, and every channel between neighbouring write-buffer
# macros is covered by a placement blockage.
set keep_out [expr {round(2.0 * $dbu)}]
set crowded {}
foreach inst $macros {
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $keep_out && [$box xMin] - $keep_out < [$row_box xMax] &&
        [$row_box yMin] < [$box yMax] + $keep_out && [$box yMin] - $keep_out < [$row_box yMax]} {
      lappend crowded "row [$row getName] within 2 um of [$inst getName]"
      break
    }
  }
}

# Write-buffer row under the north band, slices west to east
set slices {}
set banks {}
foreach inst $macros {
  if {[regexp {g_slice\\?\[([0-9]+)} [$inst getName] -> slice]} {
    dict set slices $slice $inst
  } elseif {[regexp {g_bank\\?\[([0-9]+)} [$inst getName] -> bank]} {
    dict set banks $bank $inst
  }
}
set slice_order [lsort -integer [dict keys $slices]]
foreach left [lrange $slice_order 0 end-1] right [lrange $slice_order 1 end] {
  set left_box [[dict get $slices $left] getBBox]
  set right_box [[dict get $slices $right] getBBox]
  set covered 0
  foreach blockage [$block getBlockages] {
    set blocked [$blockage getBBox]
    if {[$blocked xMin] <= [$left_box xMax] && [$blocked xMax] >= [$right_box xMin] &&
        [$blocked yMin] <= [$left_box yMin] && [$blocked yMax] >= [$left_box yMax]} {
      set covered 1
    }
  }
  if {[$right_box xMin] > [$left_box xMax] && !$covered} {
    lappend crowded "no blockage between slices $left and $right"
  }
}
check keep_out [expr {[llength $crowded] == 0}] \
  [expr {[llength $crowded] ? [join [lrange $crowded 0 3] ", "] : "rows clear of every macro by 2 um, write-buffer channels blocked"}]

set problems {}
set row_bottom {}
set last_x -1
foreach slice $slice_order {
  set box [[dict get $slices $slice] getBBox]
  lappend row_bottom [$box yMin]
  set depth [um [expr {[$core yMax] - [$box yMax]}]]
  if {$depth < 10.0 || $depth > 20.0} {
    lappend problems [format "slice %d top %.2f um below the north edge" $slice $depth]
  }
  if {[$box xMin] <= $last_x} {
    lappend problems "slice $slice west of slice [expr {$slice - 1}]"
  }
  set last_x [$box xMin]
}
if {[llength [lsort -unique $row_bottom]] > 1} {
  lappend problems "write-buffer macros not in one row"
}
check write_buffer_row [expr {[llength $problems] == 0 && [llength $slice_order] == 8}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 3] ", "] : "one row, 10 to 20 um under the north edge, slices 0 to 7 west to east"}]

# Bias banks on the south edge of the east half
set problems {}
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
dict for {bank inst} $banks {
  set box [$inst getBBox]
  if {[$box yMin] - [$core yMin] > $keep_out} {
    lappend problems [format "bank %d %.2f um above the south edge" $bank [um [expr {[$box yMin] - [$core yMin]}]]]
  }
  if {[$box xMin] < $middle} {
    lappend problems "bank $bank in the west half"
  }
}
check bias_banks [expr {[llength $problems] == 0 && [dict size $banks] == 4}] \
  [expr {[llength $problems] ? [join $problems ", "] : "four banks on the south edge of the east half"}]

# Macro orientation
# In each pair of write-buffer macros the even one has its pins on the east edge and the odd one
# on the west edge, so that both face the channel between them. The banks pair up alike and are
# also flipped north to south.
set planned_orientations {slice {{MY R180} {R0 MX}} bank {R180 MX}}
set turned {}
foreach {kind group} [list slice $slices bank $banks] {
  dict for {index inst} $group {
    set planned [lindex [dict get $planned_orientations $kind] [expr {$index % 2}]]
    if {[$inst getOrient] ni $planned} {
      lappend turned "$kind $index [$inst getOrient], planned [join $planned " or "]"
    }
  }
}
check macro_orientation [expr {[llength $turned] == 0}] \
  [expr {[llength $turned] ? [join [lrange $turned 0 3] ", "] : "write-buffer and bank pairs face their channels, banks flipped north to south"}]

# Pin edges
set north_count 0
set west_count 0
set stray {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set planned [expr {[regexp {^(m2s|s2m|d2h|h2d|dmem)_} $name] ? "north" : "west"}]
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] == [$die yMax]} { lappend edges north }
      if {[$box xMin] == [$die xMin]} { lappend edges west }
      if {[$box yMin] == [$die yMin]} { lappend edges south }
      if {[$box xMax] == [$die xMax]} { lappend edges east }
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M2 M3 M4 M5 M6 M7}} {
        lappend stray "$name on $layer"
      }
    }
  }
  if {[lsort -unique $edges] ne $planned} {
    lappend stray "$name on [expr {[llength $edges] ? [lsort -unique $edges] : "no edge"}], planned $planned"
  } elseif {$planned eq "north"} {
    incr north_count
  } else {
    incr west_count
  }
}
check pins [expr {[llength $stray] == 0}] \
  [expr {[llength $stray] ? [join [lrange $stray 0 3] ", "] : "$north_count north, $west_count west, none south or east, all on M2 to M7"}]

# Routing layers
set settings flow/setup.tcl
set layers none
if {[file exists $settings]} {
  set file [open $settings]
  regexp {set_routing_layers\s+-signal\s+(\S+)} [read $file] -> layers
  close $file
}
check routing_layers [expr {$layers eq "M2-M7"}] "signals on $layers in $settings, target M2-M7 with M8 and M9 for power"

# Supply connections
set unpowered {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type || ![$net isSpecial]} {
      lappend unpowered "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
check supply [expr {[llength $unpowered] == 0}] \
  [expr {[llength $unpowered] ? "[llength $unpowered] supply pins off the grid nets, first [lrange $unpowered 0 2]" : "every supply pin on its supply net"}]

# Scan chains
# Each chain is followed backwards from its scan_out port through buffers and inverters, flop by
# flop, to a scan_in port. Chains 0 to 14 run on core_clk and chain 15 on cfg_clk.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

# The flop or port that drives a net, through buffers and inverters
proc source_of {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "" || [string match *dbBTerm* $driver]} {
      return $driver
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# The clock port behind a net, through buffers, inverters and clock gates. Nets already traced are
# remembered, since the clock nets hold thousands of pins before the tree is built.
proc clock_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
  if {[dict exists $::clock_cache $net]} {
    return [dict get $::clock_cache $net]
  }
  set driver [driver_of $net]
  set clock ""
  if {$driver ne "" && [string match *dbBTerm* $driver]} {
    set clock [$driver getName]
  } elseif {$driver ne ""} {
    set gate [$driver getInst]
    set input [$gate findITerm [expr {[string match ICG* [[$gate getMaster] getName]] ? "CLK" : "A"}]]
    if {$input ne "NULL"} {
      set clock [clock_of [$input getNet]]
    }
  }
  dict set ::clock_cache $net $clock
  return $clock
}
set clock_cache {}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    incr scan_flops
  }
}
set lengths {}
set problems {}
set stitched 0
for {set chain 0} {$chain < 16} {incr chain} {
  set tail [$block findBTerm "scan_out\[$chain\]"]
  set flop [source_of [$tail getNet]]
  if {$flop ne "" && ![string match *dbBTerm* $flop] && [[$flop getMaster] findMTerm SI] ne "NULL"} {
    set stitched 1
  }
  set length 0
  set clocks {}
  set seen {}
  while {$flop ne "" && ![string match *dbBTerm* $flop] && [[$flop getMaster] findMTerm SI] ne "NULL"} {
    if {[dict exists $seen $flop]} {
      lappend problems "chain $chain loops"
      break
    }
    dict set seen $flop 1
    incr length
    lappend clocks [clock_of [[$flop findITerm CLK] getNet]]
    set flop [source_of [[$flop findITerm SI] getNet]]
  }
  dict set lengths $chain $length
  set head [expr {$flop ne "" && [string match *dbBTerm* $flop] ? [$flop getName] : "nothing"}]
  if {$length && $head ne "scan_in\[$chain\]"} {
    lappend problems "chain $chain starts at $head"
  }
  set planned [expr {$chain < 15 ? "core_clk" : "cfg_clk"}]
  if {$length && [lsort -unique $clocks] ne $planned} {
    lappend problems "chain $chain clocked by [lsort -unique $clocks], planned $planned"
  }
}

if {!$stitched} {
  # The flow writes its chain list beside the database once it has stitched them.
  set chain_list [file join [file dirname $database] hdmb_scan_chains.txt]
  if {[file exists $chain_list]} {
    check scan_chains 0 "no chain found, though $chain_list lists them"
  } else {
    puts [format "%-4s %-20s %s" "NOT" scan_chains "CHECKED: the chains are not stitched in this database"]
  }
} else {
  set core_lengths {}
  set total 0
  dict for {chain length} $lengths {
    set total [expr {$total + $length}]
    if {$chain < 15} {
      lappend core_lengths $length
    }
  }
  set longest [tcl::mathfunc::max {*}$core_lengths]
  set shortest [tcl::mathfunc::min {*}$core_lengths]
  if {$longest - $shortest > 0.05 * $longest} {
    lappend problems "core_clk chains from $shortest to $longest flops, more than 5% apart"
  }
  if {$total != $scan_flops} {
    lappend problems "$total of $scan_flops scan flops on the chains"
  }
  check scan_chains [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 3] ", "] : "16 chains, core_clk chains of $shortest to $longest flops, $total flops"}]
}

if {$failures} {
  puts "$failures floorplan checks failed on $database"
  exit 1
}
puts "floorplan checks passed on $database"
