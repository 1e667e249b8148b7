# expect: u_bias_table.g_bank\[3\].u_bank.u_macro outside the core
set block [ord::get_db_block]
set bank [$block findInst {u_bias_table.g_bank\[3\].u_bank.u_macro}]
set box [$bank getBBox]
$bank setPlacementStatus PLACED
$bank setLocation [expr {[$box xMin] + 5400}] [$box yMin]
$bank setPlacementStatus LOCKED
