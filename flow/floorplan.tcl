# Floorplan of hdmb
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Outline from the synthesized area
# Flops are counted at the size of their scan twin, since the swap comes before placement.
set db [ord::get_db]
set scan_twin_growth [expr {[[$db findMaster SDFHx1_ASAP7_75t_L] getArea] - [[$db findMaster DFFHQNx1_ASAP7_75t_L] getArea]}]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getArea] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {[string match DFFHQN* [$master getName]]} {
    set cell_area [expr {$cell_area + $scan_twin_growth / double($dbu * $dbu)}]
  }
}

# A 3:2 outline whose height is an even number of rows keeps the width on the site grid. The core
# stands two rows in from every edge, so the outer rails and their vias lie inside the die.
set utilization 0.52
set core_margin 0.54
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set steps [expr {int(ceil(sqrt($core_area / 1.5) / 0.54))}]
while {($steps * 0.81 - 2 * $core_margin) * ($steps * 0.54 - 2 * $core_margin) < $core_area} {
  incr steps
}
set die_height [expr {$steps * 0.54}]
set die_width [expr {$steps * 0.81}]
set core_box [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
puts [format "outline: %d cells of %.0f um2 with scan, macros %.0f um2, die %.2f x %.2f um, %.1f%% of the core" \
  $cell_count $cell_area $macro_area $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / (($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin))}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# North pin file
source [file join $flow_dir north_pins.tcl]
set pin_x {}
set file [open $north_pin_file]
while {[gets $file line] >= 0} {
  if {[string index $line 0] ne "#"} {
    dict set pin_x [lindex $line 0] [lindex $line 2]
  }
}
close $file

# Macros on the row grid
# Each macro stands on the site and row grid of the core, in the nearest row from which its signal
# pins lie on M4 tracks, so that the router meets every pin on a track.
set core_x [[$block getCoreArea] xMin]
set core_y [[$block getCoreArea] yMin]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set m4_offset [lindex $m4_tracks 0]
set m4_pitch [expr {[lindex $m4_tracks 1] - $m4_offset}]

proc place_on_grid {inst x y orientation direction} {
  global block dbu core_x core_y site_width row_height m4_offset m4_pitch
  $inst setOrient $orientation
  set column [expr {round(($x * $dbu - $core_x) / $site_width)}]
  set row [expr {round(($y * $dbu - $core_y) / $row_height)}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set pin $iterm
      break
    }
  }
  for {set step 0} {$step < 16} {incr step} {
    $inst setLocation [expr {$core_x + $column * $site_width}] [expr {$core_y + ($row + $direction * $step) * $row_height}]
    set box [$pin getBBox]
    if {(([$box yMin] + [$box yMax]) / 2 - $m4_offset) % $m4_pitch == 0} {
      break
    }
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %s %s at (%.3f, %.3f)" [$inst getName] $orientation \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Write-buffer macros
# A row right under the 12 um band of boundary registers. Slice k is centred under the pins of data
# bits 64k to 64k+63, and each pair is mirrored so that both pin edges face the channel between them.
# The row keeps its north side up: flipped, the pins of this macro fall between the M4 tracks on
# every row of the core.
set band_depth 12.0
set wbuf_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  regexp {g_slice\\?\[([0-9]+)} [$inst getName] -> slice
  set sum 0.0
  set count 0
  dict for {name x} $pin_x {
    if {[regexp {_(data|byte_en|mask)\[([0-9]+)\]$} $name -> kind bit]} {
      set slice_bits [expr {$kind eq "data" ? 64 : 8}]
      if {$bit / $slice_bits == $slice} {
        set sum [expr {$sum + $x}]
        incr count
      }
    }
  }
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set orientation [expr {$slice % 2 == 0 ? "MY" : "R0"}]
  place_on_grid $inst [expr {$sum / $count - $width / 2}] [expr {$die_height - $core_margin - $band_depth - $height}] $orientation -1
  dict set wbuf_insts $slice $inst
}

# Bias banks
# Two facing pairs on the south edge of the east half, flush with the east edge. Each bank is flipped
# north to south, so its read-data pins face the S2 logic, and each pair faces a channel that holds
# its two bit selects. Pairs stand back to back. The channels narrow if the east half is short of
# room, which costs them their rows.
set bank_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  regexp {g_bank\\?\[([0-9]+)} [$inst getName] -> bank
  dict set bank_insts $bank $inst
}
set bank_step [expr {ceil([[[dict get $bank_insts 0] getMaster] getWidth] / double($site_width)) * $site_width / double($dbu)}]
set core_width [expr {$die_width - 2 * $core_margin}]
set bank_channel [expr {min(315, int(($core_width / 2 - 4 * $bank_step) / 2 / 0.054)) * 0.054}]
puts [format "bank channels %.2f um" $bank_channel]
set bank_x [expr {$die_width - $core_margin - 4 * $bank_step - 2 * $bank_channel}]
foreach bank {0 1 2 3} {
  set orientation [expr {$bank % 2 == 0 ? "R180" : "MX"}]
  place_on_grid [dict get $bank_insts $bank] $bank_x $core_margin $orientation 1
  set bank_x [expr {$bank_x + $bank_step + ($bank % 2 == 0 ? $bank_channel : 0)}]
}

# Soft blockages in the write-buffer channels
# Global placement keeps logic out, so the pin access on M4 stays open. Repair buffers may still
# enter.
foreach slice [lrange [lsort -integer [dict keys $wbuf_insts]] 0 end-1] {
  set left [[[dict get $wbuf_insts $slice] getBBox] xMax]
  set right [[[dict get $wbuf_insts [expr {$slice + 1}]] getBBox] xMin]
  set box [[dict get $wbuf_insts $slice] getBBox]
  set blockage [odb::dbBlockage_create $block $left [$box yMin] $right [$box yMax]]
  $blockage setSoft
}

# Rows and taps
# Rows beside a macro that are narrower than the tap distance are removed, together with a 2 um halo
# round every macro. A 12 um distance keeps the rows of the 17 um bank channels and drops those
# between the write-buffer macros.
set tap_distance 12
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2 -row_min_width $tap_distance

write_db $build_dir/2_1_floorplan.odb
