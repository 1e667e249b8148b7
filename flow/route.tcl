# Routing stages of hdmb
source [file join [file dirname [info script]] setup.tcl]

# Port budgets and clocks from the built tree
source [file join [file dirname [info script]] modes.tcl]
read_flow_constraints

set block [ord::get_db_block]
set step $::env(STEP)
set report_dir $build_dir/reports
file mkdir $report_dir

if {$step eq "global"} {

  # Global route
  # No -allow_congestion: any overflow left after the extra iterations stops the stage, so that
  # detailed routing never starts on a congested guide set.
  global_route -congestion_report_file $report_dir/grt_congestion.rpt -verbose

  # Repair on the global-route parasitics
  # Slew and capacitance first, then setup at SS with a 10 ps margin and hold at FF with a 20 ps
  # margin. On the first routed run the extracted hold came out 13 ps below the global-route figure
  # on some scan links, and a timing ECO reroutes the whole block, so the margin is paid here. Each repair is legalized and its nets routed again
  # incrementally, so that the guides stay complete.
  estimate_parasitics -global_routing
  repair_design -slew_margin 20 -cap_margin 20
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
  unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
  if {[catch {repair_timing -hold -hold_margin 20 -max_buffer_percent 40 -verbose} message]} {
    puts "grt: hold repair stopped: $message"
  }
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_repair.rpt
  optimize_mirroring
  check_placement -verbose

  # Antennas
  # The kit's technology LEF carries no antenna rules, so the check must find nothing and no diode
  # is inserted.
  check_antennas -report_file $report_dir/grt_antenna.rpt

  # Timing on the routed guides
  estimate_parasitics -global_routing
  foreach corner {ss ff} {
    foreach delay {max min} {
      puts "worst $delay at $corner"
      report_checks -path_delay $delay -corner $corner -group_path_count 1 -format end -digits 1
    }
  }
  report_tns -max
  report_tns -min
  report_checks -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
    -digits 1 > $report_dir/grt_setup_ss.rpt
  report_checks -path_delay min -corner ff -group_path_count 20 -endpoint_path_count 1 -digits 1 \
    > $report_dir/grt_hold_ff.rpt

  write_db $build_dir/5_1_grt.odb

} else {

  # Detailed route
  # The layers come from the setup (signals on M2 to M7, under the M8 and M9 mesh), and the guides
  # come with the database.
  detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
  source [file join $flow_dir reroute.tcl]
  route_clean $report_dir drt 2

  write_db $build_dir/5_2_route.odb

}
