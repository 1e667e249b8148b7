# Clock tree and post-tree repair of hdmb
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set report_dir $build_dir/reports
file mkdir $report_dir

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
# BUFx12 alone, with the clock wires estimated on M5 by the setup.
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable \
  -repair_clock_nets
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
global_connect
detailed_placement

# Port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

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
