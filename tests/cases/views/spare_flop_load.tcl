# expect: used spare_0_0_0_flop_8: QN drives spare_0_0_0_inv_4/A
set block [ord::get_db_block]
set inverter [$block findInst spare_0_0_0_inv_4]
$inverter setDoNotTouch 0
set input [$inverter findITerm A]
$input disconnect
$input connect [[[$block findInst spare_0_0_0_flop_8] findITerm QN] getNet]
