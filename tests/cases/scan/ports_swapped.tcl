# expect: FAIL scan_in[2] drives net scan_in[5]
set block [ord::get_db_block]
set port2 [$block findBTerm {scan_in[2]}]
set port5 [$block findBTerm {scan_in[5]}]
set net2 [$port2 getNet]
set net5 [$port5 getNet]
$port2 disconnect
$port5 disconnect
$port2 connect $net5
$port5 connect $net2
