# Power grid
source [file join [file dirname [info script]] setup.tcl]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc add_straps {grid layer geometry} {
  add_pdn_stripe -grid $grid -layer $layer -width [dict get $geometry width] \
    -spacing [dict get $geometry spacing] -pitch [dict get $geometry pitch] -offset [dict get $geometry offset]
}

# Standard-cell grid
# M7 carries only the risers between the M6 straps and the M8 mesh. Via arrays between M6 and M7
# and between M8 and M9 take wider cut pitches, because the default arrays break the cut spacing
# rules of the kit.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_straps core M5 $grid_m5
add_straps core M6 $grid_m6
add_straps core M7 $grid_m7
add_straps core M8 $grid_m8
add_straps core M9 $grid_m9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros
# Their supply pins are M4 bars across the whole macro, which the core M5 straps cross.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x128 fakeregfile_64x64} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Pins clear of the vertical straps
# The north pin file skips the strap tracks from the same geometry, so a pin on a strap means the two
# have drifted apart.
set block [ord::get_db_block]
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M5 M7}} continue
      dict lappend strap_spans $layer [list [$box xMin] [$box xMax]]
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {![dict exists $strap_spans $layer]} continue
      foreach span [dict get $strap_spans $layer] {
        if {[$box xMax] > [lindex $span 0] && [$box xMin] < [lindex $span 1]} {
          error "pin [$bterm getName] lies under a $layer strap"
        }
      }
    }
  }
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/2_3_pdn.odb
