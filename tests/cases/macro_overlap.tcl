# expect: overlaps u_write_buffer.g_slice\[1\]
set block [ord::get_db_block]
set slice0 [$block findInst {u_write_buffer.g_slice\[0\].u_slice.u_macro}]
set slice1 [$block findInst {u_write_buffer.g_slice\[1\].u_slice.u_macro}]
set box [$slice0 getBBox]
$slice1 setPlacementStatus PLACED
$slice1 setLocation [expr {[$box xMin] + 2000}] [$box yMin]
$slice1 setPlacementStatus LOCKED
