# Hand-off views of a final hdmb database, one corner a session
set view_dir $::env(VIEW_DIR)
set corner $::env(CORNER)
set step $::env(STEP)

# Model constraints
# write_timing_model counts an input's driving cell into each of its arcs, the clock ports' included,
# and set_drive 0 leaves the driving cell in place. The port loads would likewise stand in every output
# arc and pin capacitance, on top of the integrator's own wire. So the model is written from the
# functional SDC less its set_driving_cell and set_load lines.
if {$step eq "model"} {
  set model_sdc $view_dir/logs/model_$corner.sdc
  set input [open $::env(SDC_FILE)]
  set output [open $model_sdc w]
  set dropped 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*set_(driving_cell|load)\s} $line]} {
      incr dropped
      continue
    }
    puts $output $line
  }
  close $input
  close $output
  if {$dropped == 0} {
    error "no set_driving_cell or set_load in $::env(SDC_FILE)"
  }
  set ::env(SDC_FILE) $model_sdc
}

source [file join [file dirname [info script]] setup.tcl]

# Parasitics
if {$step eq "model" && $corner eq "ss"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $view_dir/hdmb.spef
}
read_spef $view_dir/hdmb.spef

# Constraints after the clock tree, with port budgets from the extracted clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {[info exists ::env(VIEWS_EDIT)] && $::env(VIEWS_EDIT) ne ""} {
  source $::env(VIEWS_EDIT)
}

if {$step eq "model"} {
  # Every port driver and load must be gone, whatever the SDC sourced
  set written $view_dir/logs/model_${corner}_as_read.sdc
  write_sdc $written
  set file [open $written]
  set leftover [regexp -all -line {^set_(driving_cell|load) .*$} [read $file]]
  close $file
  if {$leftover} {
    error "FAIL model constraints keep $leftover port drivers or loads, see $written"
  }

  # One corner a session, since with both loaded the fast view takes slow clock-to-output times
  write_timing_model -scene $corner -library_name hdmb_$corner $view_dir/hdmb_$corner.lib
  if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/hdmb.lef
    write_verilog $view_dir/hdmb.v
  }
  exit
}

# Timing report of one mode
# The SDC's port loads came after the parasitics, and OpenSTA times such loads wrongly until the
# parasitics are read again.
read_spef $view_dir/hdmb.spef
set mode $::env(MODE)
set report $view_dir/timing_${mode}_$corner.rpt
set summary [list "hdmb, mode $mode, corner $corner, parasitics from hdmb.spef"]
foreach {check side} {setup max hold min} {
  lappend summary [format "%s: worst slack %.1f ps, total negative slack %.1f ps, %d violating endpoints" $check \
    [sta::time_sta_ui [sta::worst_slack_cmd $side]] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]] \
    [sta::endpoint_violation_count $side]]
}
foreach clock {core_clk cfg_clk} {
  lappend summary [format "%s: mean arrival at the registers %.1f ps, from which the port budgets count" $clock \
    [mean_clock_arrival $clock]]
}
set file [open $report w]
puts $file "[join $summary \n]\n"
close $file
puts [join $summary \n]
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $report
