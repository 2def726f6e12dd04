
# SLOW RESET FLOP
# Bad input for the reset and acknowledge order check: the reset register's
# cell delays are derated twentyfold, which puts its fall at the fabric
# synchronizer past the forced acknowledge toggle.
set_timing_derate -late 20 -cell_delay [get_cells rst_n_reg]
