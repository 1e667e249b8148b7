# expect: FAIL model constraints keep 1 port drivers or loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports core_clk]
