# expect: slice 2 R0, planned MY or R180
set block [ord::get_db_block]
set slice [$block findInst {u_write_buffer.g_slice\[2\].u_slice.u_macro}]
$slice setPlacementStatus PLACED
$slice setOrient R0
$slice setPlacementStatus LOCKED
