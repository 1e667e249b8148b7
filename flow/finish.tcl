# Fill and final database of hdmb
source [file join [file dirname [info script]] setup.tcl]

# Filler cells
# Plain fillers only, in every Vt, since each gap takes the implant of its neighbours. Decap cells
# come with M1 shapes that can break spacing to routed wires.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose

global_connect

# The database and the DEF are written before any extraction, which would drop the router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
