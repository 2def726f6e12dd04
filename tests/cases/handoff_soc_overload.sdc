set_units -time ps -capacitance fF

create_clock -name core_clk -period 1071.8 [get_ports core_clk]

# SoC side beyond the signed limits
# The load bus is driven by a weaker buffer over a longer wire than sign-off
# assumed, and the drain outputs see twice the signed load.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [get_ports core_clk]
set_driving_cell -lib_cell INVx1_ASAP7_75t_R [get_ports {ld_valid ld_data*}]
set_load 15 [get_nets {ld_valid ld_data*}]
set_load 20 [all_outputs]
