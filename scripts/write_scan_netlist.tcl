# Netlist of a placed database for the scan shift simulation

read_db $::env(SCAN_DB)

# A test case edits the database in memory before the netlist is written.
if {[info exists ::env(SCAN_EDIT)] && $::env(SCAN_EDIT) ne ""} {
  source $::env(SCAN_EDIT)
}

# The netlist joins an input port to the net of the same name, so any other net on a scan input
# port would be lost from it.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[string match scan_in* [$bterm getName]] && ($net eq "NULL" || [$net getName] ne [$bterm getName])} {
    puts "FAIL [$bterm getName] drives net [expr {$net eq "NULL" ? "none" : [$net getName]}]"
    exit 1
  }
}

# Taps and fillers have no logic, so they stay out of the netlist.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    odb::dbInst_destroy $inst
  }
}
write_verilog $::env(SCAN_NETLIST)
