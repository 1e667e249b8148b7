# Yosys synthesis of hdmb into ASAP7 cells at the slow corner
yosys -import

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set top $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set report_dir $::env(REPORT_DIR)

# Liberty at SS
# Logic maps onto the flavours in SYNTH_VT, and ABC takes SLVT only where a path needs its speed.
# The placed design must stay at or under 35% SLVT, which place_report measures. Flops come from
# LVT alone, because dfflibmap reads a single library.
set logic_libs {}
foreach vt $::env(SYNTH_VT) {
  foreach group {AO OA SIMPLE} {
    lappend logic_libs $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
  lappend logic_libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeregfile_64x64.lib]

# The clock-gate wrapper instantiates ICGx1_ASAP7_75t_R, which lives in the RVT library.
set gate_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach lib [concat $logic_libs [list $flop_lib $gate_lib] $macro_libs] {
  read_liberty -lib -overwrite $lib
}

# Cells kept out of mapping
# DFFHQx4 has no scan twin, and the platform bars the fractional drives. Scan flops and clock gates
# enter later or by instance only.
set dont_use {}
foreach pattern {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*} {
  lappend dont_use -dont_use $pattern
}

# Read and elaborate
set slang_args [list -D SYNTHESIS --ignore-assertions --top $top]
foreach {name value} $::env(TOP_PARAMS) {
  lappend slang_args -G $name=$value
}
if {$::env(HIERARCHY)} {
  lappend slang_args --keep-hierarchy
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Arrays as flops
# The reader turns unpacked arrays into memories, and the memory passes of synth would pack several
# elements into one wide row under the first element's name. Mapping them here keeps one row per
# element, named as in the RTL, so the comparison with the RTL pairs these flops by name.
yosys proc
memory_map

# Coarse synthesis
if {$::env(HIERARCHY)} {
  synth -top $top -run :fine
} else {
  synth -top $top -flatten -run :fine
}
synth -top $top -run fine:check

# Register names
# Name every flop after the register bit that it drives before the flops turn into QN cells.
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
opt_clean -purge

# Flops, then logic for delay at the clock period
dfflibmap -liberty $flop_lib {*}$dont_use
opt
set lib_args {}
foreach lib $logic_libs {
  lappend lib_args -liberty $lib
}
set constraints $out_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use -constr $constraints -D $::env(CLOCK_PERIOD)

# Clean up and tie constants
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# Reports and netlist
set stat_args {}
foreach lib [concat $logic_libs [list $flop_lib $gate_lib] $macro_libs] {
  lappend stat_args -liberty $lib
}
if {$::env(HIERARCHY)} {
  tee -o $report_dir/synth_units.txt stat {*}$stat_args
} else {
  tee -o $report_dir/synth_stat.txt stat {*}$stat_args
  write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
}
