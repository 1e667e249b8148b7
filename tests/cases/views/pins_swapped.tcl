# expect: FAIL north pin 2: 'm2s_req_opcode[1] M7 1.168' in the layout, 'm2s_req_opcode[0] M7 1.168' planned
set block [ord::get_db_block]
set top [expr {[[$block getDieArea] yMax] / double([$block getDefUnits])}]
place_pin -pin_name {m2s_req_opcode[0]} -layer M5 -location [list 1.260 $top] -pin_size {0.024 0.24} -force_to_die_boundary
place_pin -pin_name {m2s_req_opcode[1]} -layer M7 -location [list 1.168 $top] -pin_size {0.032 0.24} -force_to_die_boundary
