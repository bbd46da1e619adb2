# FMC functional mode for the next stepping, times in ps
# It differs from the base functional constraints only in the hold uncertainty (10 ps on both
# clocks) and the data transition limit (100 ps). The 80 ps clock limit and every budget stay.

source flow/fmc/fmc_func.sdc

set_clock_uncertainty -hold 10 [get_clocks {clk mgmt_clk}]
set_max_transition 100 [current_design]
