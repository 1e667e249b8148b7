# Shared OpenROAD setup for every stage of hdmb

set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set design hdmb

# The kit's Liberty has timing groups on output pins, which OpenSTA reports once each.
suppress_message STA 1212

# Corners
# Setup is closed at SS and hold at FF. The SRAM macros have a typical view only, so that view
# stands in every corner and the SDC derates it. The own clock check adds TT, where sign-off holds
# the clock slew. The Liberty files are the ones that sign-off reads at each corner.
# A view of one corner is written in a session with only that corner loaded (CORNERS).
set corners {ss ff}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
define_corners {*}$corners
foreach vt {LVT RVT SLVT} {
  foreach {corner kit_corner} {ss SS tt TT ff FF} {
    if {$corner ni $corners} continue
    foreach group {AO OA SIMPLE} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
  }
}
foreach macro {fakeram_256x128 fakeregfile_64x64} {
  foreach corner $corners {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# Layout database
if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach tag {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $platform/lef/fakeregfile_64x64.lef
  read_verilog $::env(NETLIST)
  link_design $design
}
read_sdc $::env(SDC_FILE)

# Fanout
# A BUFx10 from placement repair drove 102 loads over 37 um, which passed on estimates and came to
# 325 ps of slew at FF once routed, against Liberty's 320. The flow holds signal nets to 40 loads. The
# specification sets no fanout limit, so the SDC has none.
set_max_fanout 40 [current_design]

# Scan enable
# The functional SDC holds scan_en low. The flow frees it, so that the resizer buffers its net and,
# after the clock tree, repairs hold on the shift paths too. test_mode stays low: freed, it would time
# the raw port resets through the synchronizer bypass.
unset_case_analysis [get_ports scan_en]

# Wire parasitics
# The kit gives M8 and M9 no resistance, which stops any drop analysis. The clock tree is
# estimated on M5 rather than the kit's 51 ohm/um average.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
set_wire_rc -clock -layer M5

# Routing layers
# M8 and M9 carry the power mesh alone. The tracks exist from the floorplan on.
if {[info exists ::env(INPUT_DB)]} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
}

# Cells kept from the resizer
# The fractional drives crowd M1 pins, DFFHQx4 has no scan twin, and scan flops and clock
# gates are placed by their own steps only.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}

# Power grid geometry
# The north pin generator skips the tracks under the vertical straps, so both read these.
set grid_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set grid_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set grid_m7 {width 0.288 spacing 0.096 pitch 10.8 offset 2.0}
set grid_m8 {width 1.2 spacing 0.4 pitch 10.8 offset 3.0}
set grid_m9 {width 1.2 spacing 0.4 pitch 10.8 offset 5.0}
