# hdmb functional mode, in ps and fF

# Clocks
create_clock -name core_clk -period 1000 -waveform {0 500} [get_ports core_clk]
create_clock -name cfg_clk -period 10000 -waveform {0 5000} [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Test controls
# The chip ties scan_en and test_mode low in mission mode, which closes the scan muxes and selects the synchronized resets.
set_case_analysis 0 [get_ports scan_en]
# Held low with scan_en, so the reset synchronizers are never bypassed in this mode.
set_case_analysis 0 [get_ports test_mode]
# The chip holds the scan inputs low outside test, so the chain heads carry no data at 1 GHz.
set_case_analysis 0 [get_ports scan_in*]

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

# Scan outputs
# The chain tails still toggle in mission mode. We time them like the other west pins of their clock,
# chains 0 to 14 on core_clk and chain 15 on cfg_clk, so that no tail path is left unbounded.
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_output_delay {*}$core_arrival -max 500 $core_scan_outputs
set_output_delay {*}$core_arrival -min 0 $core_scan_outputs
set_output_delay {*}$cfg_arrival -max 4500 [get_ports {scan_out[15]}]
set_output_delay {*}$cfg_arrival -min 0 [get_ports {scan_out[15]}]

# Resets
# core_rst_n asserts at any time and is released through hdmb_reset_sync. We bound the wire to the
# synchronizer's clear pins to one core_clk cycle, so that every stage sees the release in the same cycle.
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
# The assertion is asynchronous, so there is no hold relation to any clock.
set_false_path -hold -from [get_ports core_rst_n]
# cfg_rst_n is released through its own synchronizer in the south-west corner, with the same one-cycle bound.
set_max_delay 1000 -ignore_clock_latency -from [get_ports cfg_rst_n]
# As above, an asynchronous assertion has no hold relation.
set_false_path -hold -from [get_ports cfg_rst_n]

# Register-port crossing between core_clk and cfg_clk
# The clocks are asynchronous. The handshake waits two synchronizer stages on each side before it samples the
# holding registers or the read data, so each crossing wire only has to settle within one core_clk period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# Same bound for the acknowledge and read data going back to cfg_clk.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# Hold between unrelated clocks has no meaning, since the synchronizers take care of the capture.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# Same for the return direction.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
