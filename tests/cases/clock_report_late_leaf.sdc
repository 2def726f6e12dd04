
# LATE PORT REGISTER
# The clock leaf of one input register arrives 150 ps late.
set late_leaf [get_pins seq_start_q_reg/CLK]
set_assigned_delay -net -from [get_pins -of_objects [get_nets -of_objects $late_leaf] -filter "direction == output"] -to $late_leaf 150
