# expect: clocked FAIL shift:
# hdmb scan shift mode, in ps and fF

# Clocks
create_clock -name core_clk -period 10000 -waveform {0 5000} [get_ports core_clk]
create_clock -name cfg_clk -period 10000 -waveform {0 5000} [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Test controls
# The tester holds scan_en high for the whole shift, so every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# test_mode high bypasses the reset synchronizers, so the tester drives both resets straight into the flops.
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so their delays get twice the usual derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# Drivers and loads
# The north neighbour abuts, so its port buffer drives about 15 um of wire (2.6 fF) into a receiver of about 1 fF.
# West pins run about 100 um (17 fF) to the accelerator and the register host. We put the load on inputs too,
# because a BUFx4 into that lumped load gives about the edge that a BUFx8 gives at the far end (60 ps at SS).
set north_ports [get_ports {m2s_* s2m_* d2h_* h2d_* dmem_*}]
set west_ports [get_ports {dev_* reg_* core_rst_n cfg_rst_n scan_en test_mode scan_in* scan_out*}]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {core_clk cfg_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 4 $north_ports
set_load 20 $west_ports

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set cfg_arrival [at_mean_arrival cfg_clk]

# North channels on core_clk
set north_inputs [get_ports -filter "direction == input" {m2s_* s2m_* d2h_* h2d_* dmem_*}]
set north_outputs [get_ports -filter "direction == output" {m2s_* s2m_* d2h_* h2d_* dmem_*}]
set_input_delay {*}$core_arrival -max 350 $north_inputs
set_input_delay {*}$core_arrival -min 0 $north_inputs
set_output_delay {*}$core_arrival -max 350 $north_outputs
set_output_delay {*}$core_arrival -min 0 $north_outputs

# Device request port on core_clk
set device_inputs [get_ports -filter "direction == input" dev_*]
set device_outputs [get_ports -filter "direction == output" dev_*]
set_input_delay {*}$core_arrival -max 500 $device_inputs
set_input_delay {*}$core_arrival -min 0 $device_inputs
set_output_delay {*}$core_arrival -max 500 $device_outputs
set_output_delay {*}$core_arrival -min 0 $device_outputs

# Register port on cfg_clk
set register_inputs [get_ports -filter "direction == input" reg_*]
set register_outputs [get_ports -filter "direction == output" reg_*]
set_input_delay {*}$cfg_arrival -max 4500 $register_inputs
set_input_delay {*}$cfg_arrival -min 0 $register_inputs
set_output_delay {*}$cfg_arrival -max 4500 $register_outputs
set_output_delay {*}$cfg_arrival -min 0 $register_outputs

# Scan chains and resets from the tester
# The tester runs at 100 MHz and gets 40% of the period on each side for its pads, package and the chip's test
# routing. Chains 0 to 14 shift on core_clk and chain 15 on cfg_clk, and each reset goes with its own clock.
set core_scan_inputs [get_ports core_rst_n]
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set cfg_scan_inputs [get_ports {scan_in[15] cfg_rst_n}]
set cfg_scan_outputs [get_ports {scan_out[15]}]
set_input_delay {*}$core_arrival -max 4000 $core_scan_inputs
set_input_delay {*}$core_arrival -min 0 $core_scan_inputs
set_input_delay {*}$cfg_arrival -max 4000 $cfg_scan_inputs
set_input_delay {*}$cfg_arrival -min 0 $cfg_scan_inputs
set_output_delay {*}$core_arrival -max 4000 $core_scan_outputs
set_output_delay {*}$core_arrival -min 0 $core_scan_outputs
set_output_delay {*}$cfg_arrival -max 4000 $cfg_scan_outputs
set_output_delay {*}$cfg_arrival -min 0 $cfg_scan_outputs

# Register-port crossing between core_clk and cfg_clk
# The clocks are asynchronous. The handshake waits two synchronizer stages on each side before it samples the
# holding registers or the read data, so each crossing wire settles within the functional core_clk period here too.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# Same bound for the acknowledge and read data going back to cfg_clk.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# Hold between unrelated clocks has no meaning, since the synchronizers take care of the capture.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# Same for the return direction.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
