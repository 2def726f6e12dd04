# Bad input for flat timing: the port budgets are set against the clock
# source instead of through the SDC's mean-arrival procedure.
s/\[at_mean_arrival \([a-z_]*\)\]/[list -clock \1]/
