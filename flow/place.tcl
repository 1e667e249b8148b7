# Placement stages of hdmb
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set step $::env(STEP)
set report_dir $build_dir/reports
file mkdir $report_dir

if {$step eq "gp"} {

  # Global placement
  # Cells fill about 46% of the rows that the macros and their halos leave, 59% with the one-site
  # padding on each side. A target density of 0.6 keeps the boundary registers near their pins and
  # still leaves room for repair buffers.
  global_placement -density 0.6 -routability_driven -timing_driven -pad_left 1 -pad_right 1

  # Spare cells, then scan chains by location
  source [file join $flow_dir spares.tcl]
  source [file join $flow_dir scan.tcl]

  write_db $build_dir/3_3_place_gp.odb

} elseif {$step eq "repair"} {

  # Electrical repair, then setup at SS
  # Both corners are loaded, so the resizer sees the slow corner for setup. A 30 ps margin is kept
  # for the skew that the clock tree brings. Hold waits for the tree.
  estimate_parasitics -placement
  repair_design
  repair_timing -setup -setup_margin 30 -repair_tns 100 -verbose

  write_db $build_dir/3_4_place_repair.odb

} elseif {$step eq "dp"} {

  # Legal placement
  detailed_placement
  optimize_mirroring
  check_placement -verbose

  write_db $build_dir/3_5_place_dp.odb

} else {

  # Timing and area
  estimate_parasitics -placement
  report_design_area
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_checks -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $report_dir/place_setup_ss.rpt
  report_checks -path_delay max -corner ss -group_path_count 50 -endpoint_path_count 1 -format end \
    > $report_dir/place_setup_ss_endpoints.rpt
  report_checks -path_delay min -corner ff -group_path_count 5 -digits 1 > $report_dir/place_hold_ff.rpt

  # Bias-bank reads through the S2 decision
  set banks [get_cells -filter "ref_name == fakeram_256x128" *]
  report_checks -path_delay max -corner ss -from $banks -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $report_dir/place_bias_read_ss.rpt

  # Vt mix
  set vt_count {}
  set cell_count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> vt]} {
      dict incr vt_count $vt
      incr cell_count
    }
  }
  dict for {vt count} $vt_count {
    puts [format "vt %s: %d cells, %.1f%%" $vt $count [expr {100.0 * $count / $cell_count}]]
  }

  # Congestion
  global_route -allow_congestion -verbose -congestion_report_file $report_dir/place_congestion.rpt
}
