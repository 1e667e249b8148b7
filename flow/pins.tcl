# Pin placement
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]

# North edge
# Pins reach 0.24 um into the die, which meets the minimum area on both layers.
set file [open $build_dir/hdmb_north.pins]
while {[gets $file line] >= 0} {
  if {[string index $line 0] eq "#"} continue
  lassign $line name layer x
  set width [expr {$layer eq "M5" ? 0.024 : 0.032}]
  place_pin -pin_name $name -layer $layer -location [list $x $die_height] -pin_size [list $width 0.24] \
    -force_to_die_boundary
}
close $file

# West edge, north to south
# Each group starts at the given fraction of the die height and runs south on every eighth M4 track.
# The device port sits level with the request pipeline, the clocks and scan near the middle, and
# the register port in the south-west corner beside its cfg_clk logic.
set west_groups {
  0.80 {dev_req_valid dev_req_page dev_req_ready dev_grant_valid dev_grant_page dev_recall_valid
        dev_recall_page dev_recall_id dev_recall_ack_valid dev_recall_ack_id dev_clean}
  0.55 {core_clk core_rst_n}
  0.50 {scan_en test_mode scan}
  0.33 {cfg_clk cfg_rst_n}
  0.30 {reg_req reg_we reg_addr reg_wdata reg_ack reg_rdata}
}
set track_y [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set track_pitch [expr {[lindex $track_y 1] - [lindex $track_y 0]}]
foreach {start fields} $west_groups {
  set names {}
  foreach field $fields {
    if {$field eq "scan"} {
      for {set chain 0} {$chain < 16} {incr chain} {
        lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
      }
      continue
    }
    set bits {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {$name eq $field} {
        lappend bits [list -1 $name]
      } elseif {[regexp "^$field\\\[(\[0-9\]+)\\\]\$" $name -> bit]} {
        lappend bits [list $bit $name]
      }
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }
  set track [expr {int($start * $die_height * $dbu - [lindex $track_y 0]) / $track_pitch}]
  foreach name $names {
    set y [expr {([lindex $track_y 0] + $track * $track_pitch) / double($dbu)}]
    place_pin -pin_name $name -layer M4 -location [list 0 $y] -pin_size {0.24 0.024} -force_to_die_boundary
    incr track -8
  }
}

foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin"
  }
}

write_db $build_dir/2_2_pins.odb
