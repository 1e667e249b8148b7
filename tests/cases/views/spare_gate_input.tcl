# expect: used spare_0_0_0_nand2_0: A on
set block [ord::get_db_block]
set spare [$block findInst spare_0_0_0_nand2_0]
$spare setDoNotTouch 0
set input [$spare findITerm A]
$input disconnect
$input connect [[$block findBTerm dev_clean] getNet]
