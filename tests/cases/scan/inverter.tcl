# expect: cycles inverted, the chain list gives
set block [ord::get_db_block]
for {set chain 0} {$chain < 16} {incr chain} {
  set inverter [$block findInst scan_out_inverter_$chain]
  if {$inverter ne "NULL"} break
}
set net [[$inverter findITerm A] getNet]
set port [$block findBTerm "scan_out\[$chain\]"]
$port disconnect
odb::dbInst_destroy $inverter
$port connect $net
