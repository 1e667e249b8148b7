# Timing and clock-slew ECO on the routed hdmb
# STEP=extract writes the SPEF of the routed database, STEP=edit repairs on it, and held_route.tcl then
# routes the changed nets with every other wire held.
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

# Slow clock nets
# A clock net across a macro runs over it on M5 to M7, and the router took such nets up to twice
# their pin spread (107 um of wire for 56). The wire then sets the slew: a BUFx24 in place of the
# BUFx12 took a load from 67.6 to 60.5 ps at SS. A clock net with a load over ECO_CLOCK_SLEW ps at
# SS on the extracted wires is routed again on M6 and M7 alone, whose resistance per um is about
# 60% of that of M4 and M5, at twice the spacing. Wider wires are no way out, since the kit allows
# only 0.024 and 0.12 um and up on M4 and M5, and every shape there must be a rectangle: wires of
# 0.048 um left 129 such violations.
proc worst_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set value [$vertex slew_scenes_string $edge [sta::find_scene ss] max 0 3]
        if {[string is double -strict $value] && $value > $worst} {
          set worst $value
        }
      }
    }
  }
  return $worst
}
set clock_limit [expr {[info exists ::env(ECO_CLOCK_SLEW)] ? $::env(ECO_CLOCK_SLEW) : 50.0}]
set slow_clocks {}
set clock_slews {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
  set slew [worst_load_slew $net]
  lappend clock_slews [list [$net getName] $slew]
  if {$slew > $clock_limit} {
    lappend slow_clocks [$net getName]
  }
}
foreach entry [lrange [lsort -real -decreasing -index 1 $clock_slews] 0 9] {
  puts [format "eco: clock net %s, worst load %.1f ps at ss" {*}$entry]
}
puts "eco: [llength $slow_clocks] clock nets over $clock_limit ps at ss"

# Port registers late on the tree
# Sign-off holds each register on a port path to within 50 ps of the mean clock arrival at the
# registers, at SS. The leaf splits of the tree step leave some registers one buffer behind the rest,
# and on run rtl_mend the response registers behind such a buffer came 60.9 ps after the mean. A port
# register more than ECO_PORT_SKEW ps after the mean on the extracted wires moves onto the net of a
# buffer behind the same clock gate whose output is within ECO_PORT_SKEW - 10 ps of the mean, the
# nearest such buffer within 25 um, as long as the net keeps at most 12 loads. A buffer left without
# loads is removed.
source [file join [file dirname [info script]] clock_arrivals.tcl]
set port_limit [expr {[info exists ::env(ECO_PORT_SKEW)] ? $::env(ECO_PORT_SKEW) : 40.0}]
set port_names [dict merge [port_registers {m2s_* s2m_* d2h_* h2d_* dmem_*}] \
  [port_registers {dev_* reg_* scan_in* scan_out*}]]
set arrival_sum 0.0
set arrival_count 0
set port_arrivals {}
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} continue
  set time [clock_arrival $pin core_clk ss]
  if {$time eq ""} continue
  set arrival_sum [expr {$arrival_sum + $time}]
  incr arrival_count
  if {[dict exists $port_names [get_full_name [$pin instance]]]} {
    lappend port_arrivals [list [$inst findITerm [get_property $pin lib_pin_name]] $time]
  }
}
set arrival_mean [expr {$arrival_sum / $arrival_count}]
set late_ports {}
foreach entry [lsort -real -decreasing -index 1 $port_arrivals] {
  lassign $entry iterm time
  if {$time - $arrival_mean <= $port_limit} break
  lappend late_ports $entry
}
puts [format "eco: %d core_clk registers, mean arrival %.1f ps at ss, %d port registers over %.1f ps after it" \
  $arrival_count $arrival_mean [llength $late_ports] $port_limit]
if {[llength $port_arrivals]} {
  lassign [lindex [lsort -real -decreasing -index 1 $port_arrivals] 0] iterm time
  puts [format "eco: latest port register %s at %+.1f ps" [[$iterm getInst] getName] [expr {$time - $arrival_mean}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc is_buffer {inst} {
  return [expr {$inst ne "NULL" && [string match BUF* [[$inst getMaster] getName]]}]
}

# A routed block that meets setup, and hold by ECO_HOLD_TARGET ps, on its extracted wires, and
# whose clock nets meet the slew above, goes on unchanged.
set hold_target [expr {[info exists ::env(ECO_HOLD_TARGET)] ? $::env(ECO_HOLD_TARGET) : 0}]
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts [format "eco: worst setup %.1f ps, worst hold %.1f ps, hold target %.1f ps" $setup_slack $hold_slack $hold_target]
set setup_target [expr {[info exists ::env(ECO_SETUP_TARGET)] ? $::env(ECO_SETUP_TARGET) : 0}]
set repair_timing [expr {$setup_slack < $setup_target || $hold_slack < $hold_target || [llength $late_ports]}]
set changed_file $build_dir/eco_changed_nets.txt
set release_file $build_dir/eco_release_cells.txt
if {!$repair_timing && ![llength $slow_clocks]} {
  puts "eco: no repair needed"
  file copy -force $::env(INPUT_DB) $build_dir/5_3_eco_edit.odb
  close [open $changed_file w]
  close [open $release_file w]
  exit
}

# Pins of every net with their places, and the cells with their masters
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
proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}
set before [net_pins]
set masters_before [cell_masters]

# Drivers on the extracted wires
# The resizer reads global-route estimates, which put a routed block up to 50 ps better than its
# extraction, so it finds nothing to do where the extraction misses setup. Before it runs, the
# drivers on the worst path at SS are tried one drive step larger, slowest output edge first, with
# the extracted wires kept on their nets, and the first that raises the worst slack stays. This is
# repeated until the setup target is met or no driver on the worst path helps.
proc drive_value {size} {
  return [expr {[string map {p .} [string trimright $size f]] + 0.0}]
}
proc larger_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.+)x([0-9]*p?[0-9]+f?)_(ASAP7_75t_[A-Z]+)$} $name -> base size vt]} {
    return NULL
  }
  set best NULL
  set best_value {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {![regexp "^[string map {. \\.} $base]x(\[0-9\]*p?\[0-9\]+f?)_${vt}\$" [$master getName] -> other]} continue
      set value [drive_value $other]
      if {$value <= [drive_value $size] || ![llength [get_lib_cells -quiet */[$master getName]]]} continue
      if {$best_value eq "" || $value < $best_value} {
        set best $master
        set best_value $value
      }
    }
  }
  return $best
}
set sized {}
if {$setup_slack < $setup_target} {
  for {set round 0} {$round < 60 && $setup_slack < $setup_target} {incr round} {
    set end [lindex [find_timing_paths -path_delay max -corner ss -group_path_count 1 -sort_by_slack] 0]
    set drivers {}
    foreach pin [[$end path] pins] {
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst isDoNotTouch]} continue
      if {[[[$inst findITerm [get_property $pin lib_pin_name]] getNet] getSigType] eq "CLOCK"} continue
      if {[larger_master $inst] eq "NULL"} continue
      lappend drivers [list $inst [get_property $pin slew_max]]
    }
    set taken {}
    foreach driver [lsort -real -decreasing -index 1 $drivers] {
      set inst [lindex $driver 0]
      set master [$inst getMaster]
      $inst swapMaster [larger_master $inst]
      set slack [sta::worst_slack -max]
      if {$slack > $setup_slack + 0.5} {
        set taken $inst
        set setup_slack $slack
        break
      }
      $inst swapMaster $master
    }
    if {$taken eq ""} break
    lappend sized [$taken getName]
    puts [format "eco: sized up %s to %s, worst setup %.1f ps" [$taken getName] [[$taken getMaster] getName] $setup_slack]
  }
}
set sized [lsort -unique $sized]

# Timing repair
# Setup at SS first, then hold at FF with a margin of 5 ps or the hold target, whichever is larger,
# since the parasitics are now extracted. Cells that the repair leaves alone stay where they are.
if {$repair_timing} {
  global_route -start_incremental

  # Late port registers onto earlier nets of their gated tree
  set reach [expr {25 * [$block getDefUnits]}]
  set moved 0
  set removed {}
  foreach entry $late_ports {
    set iterm [lindex $entry 0]
    set register [[$iterm getInst] getName]
    lassign [[$iterm getInst] getLocation] x y

    # Root of the buffered tree above the register: the net of its clock gate or of the clock port
    set root [$iterm getNet]
    while {[is_buffer [net_driver $root]]} {
      set above [[[net_driver $root] findITerm A] getNet]
      if {$above eq "NULL"} break
      set root $above
    }

    # The net below that root whose driver is nearest, among those that leave the register within the
    # limit of the mean and keep at most 12 loads
    set best {}
    set pending [list $root]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach load [$net getITerms] {
        if {[$load isOutputSignal] || ![is_buffer [$load getInst]]} continue
        set next [[[$load getInst] findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      }
      set driver [net_driver $net]
      if {$net eq [$iterm getNet] || ![is_buffer $driver] || [dict exists $removed [$driver getName]]} continue
      if {[llength [$net getITerms]] > 12} continue
      lassign [$driver getLocation] driver_x driver_y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance > $reach} continue
      set output_pin [sta::find_pin "[$driver getName]/Y"]
      if {$output_pin eq ""} continue
      set time [clock_arrival $output_pin core_clk ss]
      if {$time eq "" || abs($time - $arrival_mean) > $port_limit - 10.0} continue
      if {![llength $best] || $distance < [lindex $best 1]} {
        set best [list $net $distance $time]
      }
    }
    if {![llength $best]} {
      puts "eco: WARNING no earlier net near $register"
      continue
    }
    lassign $best target distance time
    set buffer [net_driver [$iterm getNet]]
    set emptied [expr {[is_buffer $buffer] && [llength [[$iterm getNet] getITerms]] == 2}]
    $iterm disconnect
    $iterm connect $target
    incr moved
    puts [format "eco: %s moved onto %s, driver %.1f um away and %+.1f ps from the mean" $register \
      [$target getName] [expr {$distance / double([$block getDefUnits])}] [expr {$time - $arrival_mean}]]
    # A buffer left without loads goes, and so does the buffer above it once that one has none. On the
    # rebuild of a139e40 three leaf buffers above removed split buffers were left driving nothing.
    while {$emptied} {
      set output [[$buffer findITerm Y] getNet]
      set input [[$buffer findITerm A] getNet]
      foreach pin [$buffer getITerms] {
        $pin disconnect
      }
      dict set removed [$buffer getName] 1
      puts "eco: [$buffer getName] removed"
      odb::dbInst_destroy $buffer
      if {$output ne "NULL" && ![llength [$output getITerms]]} {
        odb::dbNet_destroy $output
      }
      set buffer [net_driver $input]
      set emptied [expr {[is_buffer $buffer] && [llength [$input getITerms]] == 1}]
    }
  }
  puts "eco: $moved late port registers moved onto earlier nets"

  repair_timing -setup -repair_tns 100 -verbose
  unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
  set hold_margin [expr {max(5.0, $hold_target)}]
  if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 -verbose} message]} {
    puts "eco: hold repair stopped: $message"
  }

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before [$inst getName]] &&
        [dict get $masters_before [$inst getName]] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
}

set changed {}
set after [net_pins]
dict for {name places} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $places} continue
  lappend changed $name
}
# A cell of another size has other pins, so its nets are drawn afresh too.
set released {}
dict for {name master} [cell_masters] {
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne $master} {
    lappend released $name
    if {[dict exists $masters_before $name]} {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend changed [$net getName]
        }
      }
    }
  }
}

# Clock nets on M6 and M7
if {[llength $slow_clocks]} {
  create_ndr -name CLOCK_UPPER -spacing {M6:M7 *2}
  set upper [$block findNonDefaultRule CLOCK_UPPER]
  foreach name $slow_clocks {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    $net setNonDefaultRule $upper
    lappend changed $name
  }
}

# A net that the repair took apart and put back with its old pins loses its wires in the incremental
# global route (GRT-0304) and is no change by the pin lists above. On a trial on run rtl_mend's
# database one such register output stayed unrouted, so every signal net left without wires is
# routed again.
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  lappend changed [$net getName]
}

set changed [lsort -unique $changed]
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $changed] nets to route, [llength $released] new or resized cells"
set channel [open $changed_file w]
puts $channel [join $changed "\n"]
close $channel
set channel [open $release_file w]
puts $channel [join $released "\n"]
close $channel

check_placement -verbose
write_db $build_dir/5_3_eco_edit.odb
write_def $build_dir/eco_edit.def
