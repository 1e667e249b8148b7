# expect: scan_out[2] carries the pattern of scan_in[5]
# The first flops of chains 2 and 5 trade scan inputs.
set block [ord::get_db_block]
set net2 [[$block findBTerm {scan_in[2]}] getNet]
set net5 [[$block findBTerm {scan_in[5]}] getNet]
set head2 [lindex [$net2 getITerms] 0]
set head5 [lindex [$net5 getITerms] 0]
$head2 disconnect
$head5 disconnect
$head2 connect $net5
$head5 connect $net2
