# expect: FAIL macro_window
set block [ord::get_db_block]

# Twelve buffers ahead of one buffer macro's write clock
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} break
}
set pin [sta::find_pin "[$inst getName]/wclk"]
for {set index 0} {$index < 12} {incr index} {
  set net [[$inst findITerm wclk] getNet]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [sta::find_net [$net getName]] -load_pins [list $pin] \
    -buffer_name late_clock_$index -net_name late_clock_${index}_net
}
