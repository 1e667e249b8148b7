# Clock tree and post-tree repair of hdmb
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] modes.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set report_dir $build_dir/reports
file mkdir $report_dir

# Port buffers
# Sign-off wants a buffer between each switching port and any other cell. Before the tree only the
# ports that meet logic gates get a BUFx4 (82 on the closing run: valids, credits, resets), so that setup
# repair sees them. Most inputs meet their registers through hold buffers once hold is repaired, and
# those left bare (west inputs with a nonzero minimum delay) get a BUFx4 after hold repair. A register
# that drives an output port counts as its buffer. Buffering every port up front crowded the north
# edge until detailed placement failed.
proc needs_port_buffer {inst registers} {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(BUF|INV|HB|TIE)} [$master getName]]} {
    return 0
  }
  return [expr {$registers || ![$master isSequential]}]
}

proc buffer_ports {registers} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
    if {$registers && [$bterm getIoType] ne "INPUT"} continue
    set bare 0
    foreach iterm [$net getITerms] {
      if {[needs_port_buffer [$iterm getInst] $registers]} {
        set bare 1
      }
    }
    if {!$bare} continue
    set name port_buffer_[expr {$registers ? "late_" : ""}]$count
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] \
      -buffer_name $name -net_name ${name}_net
    incr count
  }
  return $count
}

puts "cts: [buffer_ports 0] ports meeting logic buffered"

# Tie cells
# Synthesis leaves one TIEHI for the reset synchronizers' set pins and one TIELO for the rest, each
# with up to 40 loads across the die (7.9 ns of slew on the first trial). Each load gets its own tie
# cell beside it. The spare squares' tie cells are dont_touch and keep their nets.
foreach tie_port {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
  repair_tie_fanout -separation 0.5 $tie_port
}

# Macro clock pins off the tree
# The tree builder would put the twelve macros on a tree of their own, balanced apart from the flops.
# We lift their clock pins before the build and hang each one on its own leaf buffer afterwards.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend macro_clocks [list $iterm $net]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clocks] macro clock pins lifted"

# Tree
# BUFx12 alone, with the clock wires estimated on M5 by the setup. Sign-off holds the slew at every
# register clock pin to 60 ps at TT. With the default clusters of 20 sinks over 50 um, leaf nets of up
# to 80 um routed on M2 and M3 gave 120 ps at SS. With clusters of 16 sinks over 30 um, 431 leaves still
# needed a split afterwards, and the added stages spread the north port registers over 100 ps at SS on
# estimates, so clusters stay within 20 um and 10 sinks.
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable \
  -sink_clustering_size 10 -sink_clustering_max_diameter 20 -repair_clock_nets
set_propagated_clock [all_clocks]

# Delay chains ahead of the macro clock gates
# Seeing no sinks behind the macro clock gates, the builder padded their branch with a chain of
# 15 delay buffers, which clocked the banks about 380 ps after the flops. We splice out every single-load
# delay buffer whose fanout ends in macro clock gates only.
set macro_gates {}
foreach entry $macro_clocks {
  dict set macro_gates [[driver_of [lindex $entry 1]] getName] 1
}

proc feeds_macro_gates_only {net} {
  global macro_gates
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $macro_gates [$inst getName]]} continue
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    if {![feeds_macro_gates_only [[$inst findITerm Y] getNet]]} {
      return 0
    }
  }
  return 1
}

set spliced 0
foreach gate_name [dict keys $macro_gates] {
  set net [[[$block findInst $gate_name] findITerm CLK] getNet]
  while {[set driver [driver_of $net]] ne ""} {
    set input [$driver findITerm A]
    if {$input eq "NULL"} break
    set upper [$input getNet]
    if {[string match delaybuf* [$driver getName]] && [llength [$net getITerms]] == 2
        && [feeds_macro_gates_only $net]} {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          $iterm disconnect
          $iterm connect $upper
        }
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr spliced
    }
    set net $upper
  }
}
puts "cts: $spliced delay buffers spliced out ahead of macro clock gates"

# Leaf buffer at each macro clock pin
# BUFx12 keeps the 25 fF pin under the clock slew limit at SS, which BUFx4f missed by 20 ps.
set leaf_master [$db findMaster BUFx12_ASAP7_75t_L]
set index 0
foreach entry $macro_clocks {
  lassign $entry iterm net
  set name "clock_leaf_$index"
  set buffer [odb::dbInst_create $block $leaf_master $name]
  set leaf_net [odb::dbNet_create $block "${name}_clk"]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $leaf_net
  $iterm connect $leaf_net
  set box [$iterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  incr index
}

# Worst slew at SS of a pin, and the centre of a group of cells
proc worst_slew {iterm} {
  set worst 0.0
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set value [$vertex slew_scenes_string $edge [sta::find_scene ss] max 0 3]
      if {[string is double -strict $value] && $value > $worst} {
        set worst $value
      }
    }
  }
  return $worst
}

proc centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set dbu [[ord::get_db_block] getDefUnits]
  set count [llength $iterms]
  return [list [expr {double($sum_x) / $count / $dbu}] [expr {double($sum_y) / $count / $dbu}]]
}

# Slew on the tree
# Sign-off holds the clock pins to 60 ps at TT, and the own clock check holds every pin of the tree to
# 60 ps at each corner. The builder left trunk nets of up to 150 um on one BUFx12, and macro clock
# gates (ICGx1) 26 um from their leaf buffer, which read 90 to 120 ps at SS once routed. A clock gate
# whose net reads over 40 ps at SS is upsized a step at a time, and clock wires longer than 60 um get
# repeaters.
proc upsize_slow_drivers {steps limit} {
  set db [ord::get_db]
  set upsized 0
  for {set pass 0} {$pass < 4} {incr pass} {
    estimate_parasitics -placement
    set changed 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set driver [driver_of $net]
      if {$driver eq ""} continue
      if {![regexp {^([A-Z]+x[0-9]+f?)_ASAP7_75t_(\w+)$} [[$driver getMaster] getName] -> size vt]} continue
      set step [lsearch $steps $size]
      if {$step < 0 || $step == [llength $steps] - 1} continue
      set worst 0.0
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          set worst [expr {max($worst, [worst_slew $iterm])}]
        }
      }
      set master [$db findMaster [lindex $steps [expr {$step + 1}]]_ASAP7_75t_$vt]
      if {$worst > $limit && $master ne "NULL"} {
        $driver swapMaster $master
        incr changed
      }
    }
    incr upsized $changed
    if {!$changed} break
  }
  return $upsized
}

set upsized [upsize_slow_drivers {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5} 40.0]
puts "cts: $upsized clock gate upsizing steps"
estimate_parasitics -placement
repair_clock_nets -max_wire_length 60

# Long clock nets
# The gated branches end in leaves of eight to ten registers spread over up to 50 um, whose wires
# alone gave 120 ps at SS. A buffered clock net with a load over 45 ps at SS is split in two halves
# along its longer side, each half behind a BUFx12 at its centre, so that all its loads move by the
# same buffer delay. The builder's dummy loads stay on the net, and nets into a macro are left alone.
# A leaf net, whose loads are all registers and gates, is split behind a new stage. A net with a buffer
# among its loads, or one that a split buffer of the first pass drives, is split without a new stage:
# its driver takes one half and a copy of the driver on the same input net takes the other. That needs
# a buffer on the input net, since a copy behind a clock gate loaded its ICGx1 to 124 ps, and both
# halves within 20 um of the driver, since two copies of repeaters moved 60 um off left their input
# net at 65 and 69 ps. The second pass adds no stage and leaves the rest to the upsizing below, since
# registers behind two added stages came out 72 ps after the port register mean at SS (53 ps on the
# closing run). Cloning the drivers of the first leaves too spread the gated nets and left the port
# registers further apart (66 ps at SS against 57).
# The estimate puts clock wires on M5, but the router takes short leaf nets on M2 to M4. A leaf whose
# driver stands 43 um from its registers read 95 ps at TT once routed, so a leaf with a register
# farther than 25 um from its driver is split as well.
set leaf_reach [expr {25 * [$block getDefUnits]}]
set copy_reach [expr {20 * [$block getDefUnits]}]

set split_count 0
set cloned 0
set index 0
for {set pass 0} {$pass < 2} {incr pass} {
  estimate_parasitics -placement
  set long_leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set loads {}
    set worst 0.0
    set reach 0
    lassign [$driver getLocation] driver_x driver_y
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match clkload* [[$iterm getInst] getName]]} continue
      if {[$master isBlock]} {
        set loads {}
        break
      }
      lappend loads $iterm
      set worst [expr {max($worst, [worst_slew $iterm])}]
      if {[$master isSequential]} {
        lassign [[$iterm getInst] getLocation] x y
        set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
      }
    }
    if {[llength $loads] >= 2 && ($worst > 45.0 || $reach > $leaf_reach)} {
      lappend long_leaves [list $net $driver $loads]
    }
  }
  if {![llength $long_leaves]} break

  set copies {}
  foreach entry $long_leaves {
    lassign $entry net driver loads
    set box [$net getTermBBox]
    set axis [expr {[$box dx] >= [$box dy] ? 0 : 1}]
    set ordered {}
    foreach iterm $loads {
      set inst_box [[$iterm getInst] getBBox]
      set position [expr {$axis ? [$inst_box yMin] : [$inst_box xMin]}]
      lappend ordered [list $position $iterm]
    }
    set ordered [lsort -integer -index 0 $ordered]
    set half [expr {[llength $ordered] / 2}]

    set trunk [string match clock_split_* [$driver getName]]
    foreach iterm $loads {
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set trunk 1
      }
    }
    set upper [driver_of [[$driver findITerm A] getNet]]
    if {$upper eq "" || ![string match BUF* [[$upper getMaster] getName]]} {
      set trunk 0
    }
    set first {}
    set second {}
    foreach item [lrange $ordered 0 [expr {$half - 1}]] {
      lappend first [lindex $item 1]
    }
    foreach item [lrange $ordered $half end] {
      lappend second [lindex $item 1]
    }
    set dbu [$block getDefUnits]
    lassign [$driver getLocation] driver_x driver_y
    set places {}
    foreach half_loads [list $first $second] {
      lassign [centre $half_loads] x y
      set x [expr {round($x * $dbu)}]
      set y [expr {round($y * $dbu)}]
      lappend places $x $y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $copy_reach} {
        set trunk 0
      }
    }
    if {$trunk} {
      lappend copies [list $driver $second $places]
      continue
    }
    if {$pass > 0} continue

    foreach part [list $first $second] {
      if {[llength $part] < 2} continue
      set pins {}
      foreach iterm $part {
        lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
      set name "clock_split_$index"
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [sta::find_net [$net getName]] -load_pins $pins \
        -location [centre $part] -buffer_name $name -net_name ${name}_clk
      [[lindex $part 0] getNet] setSigType CLOCK
      incr index
      incr split_count
    }
  }

  # Copies after the new stages, since the resizer reads parasitics that the database edits leave stale
  foreach copy $copies {
    lassign $copy driver second places
    set name "clock_split_$index"
    set clone [odb::dbInst_create $block [$driver getMaster] $name]
    set clone_net [odb::dbNet_create $block ${name}_clk]
    $clone_net setSigType CLOCK
    [$clone findITerm A] connect [[$driver findITerm A] getNet]
    [$clone findITerm Y] connect $clone_net
    foreach iterm $second {
      $iterm disconnect
      $iterm connect $clone_net
    }
    foreach inst [list $driver $clone] {x y} $places {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    incr cloned
    incr index
    incr split_count
  }
}
puts "cts: $split_count halves of long clock nets behind a new buffer, $cloned of them behind a copy of the driver"

# Drivers of slow clock nets
# Each copy of a driver loads the net above it. A clock buffer whose net still has a load over 45 ps
# at SS after the splits is upsized a step at a time, which moves no register by a stage.
puts "cts: [upsize_slow_drivers {BUFx6f BUFx12 BUFx16f BUFx24} 45.0] clock buffer upsizing steps"

# Nets behind the repeaters
foreach net [$block getNets] {
  set driver [driver_of $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  set input [[$driver findITerm A] getNet]
  if {$input ne "NULL" && [$input getSigType] eq "CLOCK"} {
    $net setSigType CLOCK
  }
}

global_connect
detailed_placement

# Port budgets against the built tree
read_flow_constraints

# Tree as built
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency

# Setup, then hold at both corners
# The 15 ps hold margin covers the step from placement estimates to routed wires, and the route stage
# repairs hold again on the global-route parasitics. Hold repair may use the kit's HB delay cells,
# which the fractional-drive rule of the setup keeps from every other repair: one HB cell gives about
# the delay of two or three BUFx2 on a scan link.
repair_timing -setup -repair_tns 100 -verbose
# Every scan link is a bare Q to SI wire and every north input has a zero minimum delay, so hold
# repair needs about a buffer a flop, more than the default fifth of the cell count. If it still
# runs out, the stage goes on and the reports below show what is left.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
if {[catch {repair_timing -hold -hold_margin 15 -max_buffer_percent 40 -verbose} message]} {
  puts "cts: hold repair stopped: $message"
}
puts "cts: [buffer_ports 1] ports left bare after hold repair buffered"

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build_dir/4_1_cts.odb

# Reports
estimate_parasitics -placement
report_clock_skew -setup > $report_dir/cts_skew.rpt
report_clock_skew -hold >> $report_dir/cts_skew.rpt
report_clock_latency > $report_dir/cts_latency.rpt
foreach corner {ss ff} {
  foreach delay {max min} {
    puts "worst $delay at $corner"
    report_checks -path_delay $delay -corner $corner -group_path_count 1 -format end -digits 1
  }
}
report_tns -max
report_tns -min
report_checks -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $report_dir/cts_setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 20 -endpoint_path_count 1 -digits 1 \
  > $report_dir/cts_hold_ff.rpt
report_checks -path_delay max -corner ff -digits 1 > $report_dir/cts_setup_ff.rpt
report_checks -path_delay min -corner ss -digits 1 > $report_dir/cts_hold_ss.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.rpt
