# Hand-off views of the final hdmb: abstract, timing model of one corner, parasitics, netlist
source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set view_dir $build_dir/views
file mkdir $view_dir
set corner $::env(CORNER)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $view_dir/hdmb.spef
read_spef $view_dir/hdmb.spef

# Timing model
# One corner a session, since with both loaded the fast view takes slow clock-to-output times. The
# port drive is cleared so that the integrator's own driver is not counted twice.
set_drive 0 [all_inputs]
write_timing_model -scene $corner -library_name hdmb_$corner $view_dir/hdmb_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/hdmb.lef
  write_verilog $view_dir/hdmb.v
}
