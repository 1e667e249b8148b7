# Spare cells for metal-only changes, added after global placement

set db [ord::get_db]
set dbu [$block getDefUnits]
set square [expr {20 * $dbu}]
set core [$block getCoreArea]

# Group contents
# A group holds two NAND2, two NOR2, two inverters, an AOI21, an AOI22 and a scan flop, with a tie
# cell of its own in front.
set group_masters {
  nand2 NAND2x1_ASAP7_75t_L nand2 NAND2x1_ASAP7_75t_L nor2 NOR2x1_ASAP7_75t_L nor2 NOR2x1_ASAP7_75t_L
  inv INVx1_ASAP7_75t_L inv INVx1_ASAP7_75t_L aoi21 AOI21x1_ASAP7_75t_L aoi22 AOI22x1_ASAP7_75t_L
  flop SDFHx1_ASAP7_75t_L
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set group_area 0
set group_width [$tie_master getWidth]
foreach {kind master_name} $group_masters {
  set master [$db findMaster $master_name]
  incr group_area [$master getArea]
  incr group_width [$master getWidth]
}

# Cell area by square
# A cell counts in the square that holds its centre, as in the density check.
set columns [expr {([$core xMax] - [$core xMin] + $square - 1) / $square}]
set rows [expr {([$core yMax] - [$core yMin] + $square - 1) / $square}]
set cell_area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set box [$inst getBBox]
  set column [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $square}]
  set row [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $square}]
  dict incr cell_area "$column $row" [$master getArea]
}

# Free sites by row
# The rows already leave out the macros and their halos. Taps, endcaps, macros, blockages and the
# spares placed so far are obstacles. The cells of global placement are not, since detailed
# placement moves them off the fixed spares.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_list {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_list [list [$box xMin] [$box yMin] [$box xMax] [$row getOrient]]
}
set row_list [lsort -integer -index 1 $row_list]
set row_base [expr {[lindex $row_list 0 1] % $row_height}]

set obstacles {}
proc block_sites {x_min y_min x_max y_max} {
  global obstacles row_height row_base
  for {set y [expr {$y_min - ($y_min - $row_base) % $row_height}]} {$y < $y_max} {incr y $row_height} {
    dict lappend obstacles $y [list $x_min $x_max]
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
  set box [$inst getBBox]
  block_sites [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  block_sites [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Free site runs of a row segment between two x bounds, each as {x_min x_max}
proc free_runs {row x_low x_high} {
  global obstacles site_width
  lassign $row row_x row_y row_end
  set start [expr {max($row_x, $x_low)}]
  set start [expr {$row_x + ($start - $row_x + $site_width - 1) / $site_width * $site_width}]
  set end [expr {min($row_end, $x_high)}]
  set end [expr {$row_x + ($end - $row_x) / $site_width * $site_width}]
  set taken {}
  if {[dict exists $obstacles $row_y]} {
    set taken [lsort -integer -index 0 [dict get $obstacles $row_y]]
  }
  set runs {}
  foreach span $taken {
    lassign $span taken_low taken_high
    if {$taken_high <= $start || $taken_low >= $end} continue
    if {$taken_low > $start} {
      lappend runs [list $start [expr {$row_x + ($taken_low - $row_x) / $site_width * $site_width}]]
    }
    set start [expr {max($start, $row_x + ($taken_high - $row_x + $site_width - 1) / $site_width * $site_width)}]
  }
  if {$start < $end} {
    lappend runs [list $start $end]
  }
  return $runs
}

# Legal spot of the given width in a square, nearest to a target point, as {x row}
proc find_spot {square_rows x_low x_high width target_x target_y} {
  global site_width row_height
  set best {}
  set best_cost {}
  foreach row $square_rows {
    set row_centre [expr {[lindex $row 1] + $row_height / 2}]
    foreach run [free_runs $row $x_low $x_high] {
      lassign $run run_low run_high
      if {$run_high - $run_low < $width} continue
      set x [expr {min(max($target_x - $width / 2, $run_low), $run_high - $width)}]
      set x [expr {$run_low + ($x - $run_low) / $site_width * $site_width}]
      set cost [expr {abs($x + $width / 2 - $target_x) + abs($row_centre - $target_y)}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best [list $x $row]
        set best_cost $cost
      }
    }
  }
  return $best
}

# Group count by square
# Clock buffers and hold buffers come after this step. The largest growth of one square's cell area
# from global placement to the routed database was 1.74 times (hold buffers on the north inputs and
# the scan links), so every square gets 1.5% of 1.75 times its present area. The spares count in the
# cell area too. A square with rows but no cells yet still gets a group.
set spare_share 0.015
set expected_growth 1.75

# Spare groups
# Each group stands in one row wholly inside its square, fixed, and the groups are spread over the
# square. Gate inputs and flop data inputs are tied low by the group's tie cell. Gates and tie cells
# are kept from the resizer. Flops stay free, since the clock tree builder must buffer their clock,
# and take core_clk and the scan enable, so that the chains pick them up.
set clock [[$block findBTerm core_clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set spare_area 0
set spare_count 0
set square_count 0
set bare_squares {}
set kept {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x_low [expr {[$core xMin] + $column * $square}]
    set x_high [expr {min($x_low + $square, [$core xMax])}]
    set y_low [expr {[$core yMin] + $row * $square}]
    set y_high [expr {min($y_low + $square, [$core yMax])}]

    # Usable rows and their extent
    set square_rows {}
    set used_x_low $x_high
    set used_x_high $x_low
    set used_y_low $y_high
    set used_y_high $y_low
    foreach row_segment $row_list {
      lassign $row_segment row_x row_y row_end
      if {$row_y < $y_low || $row_y + $row_height > $y_high || $row_end <= $x_low || $row_x >= $x_high} continue
      set runs [free_runs $row_segment $x_low $x_high]
      if {$runs eq ""} continue
      lappend square_rows $row_segment
      set used_x_low [expr {min($used_x_low, [lindex $runs 0 0])}]
      set used_x_high [expr {max($used_x_high, [lindex $runs end 1])}]
      set used_y_low [expr {min($used_y_low, $row_y)}]
      set used_y_high [expr {max($used_y_high, $row_y + $row_height)}]
    }
    if {$square_rows eq ""} {
      lappend bare_squares "$column,$row"
      continue
    }

    set area 0
    if {[dict exists $cell_area "$column $row"]} {
      set area [dict get $cell_area "$column $row"]
    }
    set groups [expr {max(1, int(ceil($spare_share * $expected_growth * $area / ((1 - $spare_share) * $group_area))))}]

    # Targets on a grid shaped like the usable area
    set width [expr {$used_x_high - $used_x_low}]
    set height [expr {$used_y_high - $used_y_low}]
    set grid_columns [expr {min($groups, max(1, round(sqrt($groups * double($width) / $height))))}]
    set grid_rows [expr {($groups + $grid_columns - 1) / $grid_columns}]

    set prefix "spare_${column}_${row}"
    for {set group 0} {$group < $groups} {incr group} {
      set target_x [expr {$used_x_low + int(($group % $grid_columns + 0.5) * $width / $grid_columns)}]
      set target_y [expr {$used_y_low + int(($group / $grid_columns + 0.5) * $height / $grid_rows)}]
      set spot [find_spot $square_rows $x_low $x_high $group_width $target_x $target_y]
      if {$spot eq ""} {
        error "spares: no room for group $group of square $column,$row"
      }
      lassign $spot x row_segment
      set y [lindex $row_segment 1]
      set orient [lindex $row_segment 3]

      set tie [odb::dbInst_create $block $tie_master "${prefix}_tie_$group"]
      set low [odb::dbNet_create $block "${prefix}_${group}_low"]
      [$tie findITerm L] connect $low
      lappend kept $tie
      set cells [list $tie]
      set index 0
      foreach {kind master_name} $group_masters {
        set spare [odb::dbInst_create $block [$db findMaster $master_name] "${prefix}_${group}_${kind}_$index"]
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
        lappend cells $spare
        incr spare_area [[$spare getMaster] getArea]
        incr spare_count
        incr index
      }

      foreach cell $cells {
        $cell setOrient $orient
        $cell setLocation $x $y
        $cell setPlacementStatus FIRM
        incr x [[$cell getMaster] getWidth]
      }
      block_sites [lindex $spot 0] $y $x [expr {$y + $row_height}]
    }
    incr square_count
  }
}
puts [format "spares: %d cells of %.1f um2 in %d squares, none in %d squares without rows (%s)" $spare_count \
  [expr {$spare_area / double($dbu * $dbu)}] $square_count [llength $bare_squares] [join $bare_squares " "]]

# Supplies first, since a dont_touch cell takes no new connection
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
