# Timing ECO on the routed hdmb
source [file join [file dirname [info script]] setup.tcl]

source [file join [file dirname [info script]] modes.tcl]
read_flow_constraints

set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# Extracted parasitics
# The extraction runs in a session of its own, because extract_parasitics drops the router's
# minimum-area patches from the wires in memory. The repair session reads the routes as written and
# the SPEF that the extraction wrote. The same wires serve both corners, since the kit's extraction
# rules have one corner.
if {$::env(STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build_dir/5_3_eco_before.spef
  exit
}
read_spef $build_dir/5_3_eco_before.spef

proc report_slack {label} {
  foreach corner {ss ff} {
    foreach delay {max min} {
      puts "$label: worst $delay at $corner"
      report_checks -path_delay $delay -corner $corner -group_path_count 1 -format end -digits 1
    }
  }
  report_tns -max
  report_tns -min
}
report_slack before

# A routed block that meets setup, and hold by ECO_HOLD_TARGET ps, on its extracted wires goes on
# unchanged, as a copy of the routed database.
set hold_target [expr {[info exists ::env(ECO_HOLD_TARGET)] ? $::env(ECO_HOLD_TARGET) : 0}]
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts [format "eco: worst setup %.1f ps, worst hold %.1f ps, hold target %.1f ps" $setup_slack $hold_slack $hold_target]
if {$setup_slack >= 0 && $hold_slack >= $hold_target} {
  puts "eco: no repair needed"
  file copy -force $::env(INPUT_DB) $build_dir/5_3_eco.odb
  # The copy keeps the routed database's date, which make would read as out of date.
  file mtime $build_dir/5_3_eco.odb [clock seconds]
  exit
}

# Pins of every net with their places
# A net whose pins or cells changed gets its wires removed, so that the router draws it afresh.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set places {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend places "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $places]
  }
  return $pins
}
set before [net_pins]

# Repair
# Setup at SS first, then hold at FF with a margin of 5 ps or the hold target, whichever is larger,
# since the parasitics are now extracted. Cells that the repair leaves alone stay where they are.
global_route -start_incremental
repair_timing -setup -repair_tns 100 -verbose
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
set hold_margin [expr {max(5.0, $hold_target)}]
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 -verbose} message]} {
  puts "eco: hold repair stopped: $message"
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set changed 0
set after [net_pins]
dict for {name places} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $places} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
puts "eco: $changed nets changed"
global_route -end_incremental

# Reroute
# Only the changed nets are unrouted, so the router keeps every other wire and its patches.
source [file join $flow_dir reroute.tcl]
if {$changed} {
  detailed_route_retry $report_dir/eco_drc.rpt
}
route_clean $report_dir eco 2
check_placement -verbose
write_db $build_dir/5_3_eco.odb
