# expect: FAIL clock_slew
set_max_transition -clock_path 5 [get_clocks core_clk]
