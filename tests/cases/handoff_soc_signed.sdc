set_units -time ps -capacitance fF

create_clock -name core_clk -period 1071.8 [get_ports core_clk]

# SoC side as sign-off assumed it
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
set_load 10 [all_outputs]
