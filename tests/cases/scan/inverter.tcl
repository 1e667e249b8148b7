# expect: chain 0: pattern returned after 913 cycles inverted
set block [ord::get_db_block]
set inverter [$block findInst scan_out_inverter_0]
set net [[$inverter findITerm A] getNet]
set port [$block findBTerm {scan_out[0]}]
$port disconnect
odb::dbInst_destroy $inverter
$port connect $net
