# Constraints of the flow after the clock tree: the functional SDC with the shift-mode hold checks

# The flow times one SDC. The functional one holds scan_en and the scan inputs by case analysis and
# gives the port resets no hold check, while in shift the tester drives all of them as timed inputs
# with a zero minimum delay. Freeing them here, with the shift SDC's minimum delays, lets hold repair
# cover the scan shift and the removal checks at the reset synchronizers too. No maximum delay is
# added, since shift runs at 100 MHz.
proc read_flow_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports scan_in*]
  set_propagated_clock [all_clocks]

  source /opt/signoff/sdc.tcl
  set core_arrival [at_mean_arrival core_clk]
  set cfg_arrival [at_mean_arrival cfg_clk]
  set core_inputs [get_ports core_rst_n]
  for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_inputs [get_ports "scan_in\[$chain\]"]
  }
  set cfg_inputs [get_ports {scan_in[15] cfg_rst_n}]
  unset_path_exceptions -hold -from [get_ports {core_rst_n cfg_rst_n}]
  set_input_delay {*}$core_arrival -min 0 $core_inputs
  set_input_delay {*}$cfg_arrival -min 0 $cfg_inputs
}
