# expect: m2s_req_valid on south, planned north
place_pin -pin_name m2s_req_valid -layer M5 -location {60 0} -pin_size {0.024 0.24} -force_to_die_boundary
