# ---------------------------------------------------------------
# short_period.sdc  Bad input for the stall path report
# ---------------------------------------------------------------

# Deliberate test input: a 1.5 ns core clock that no stall path can meet
create_clock -name clk -period 1.5 [get_ports clk]
set_propagated_clock [get_clocks clk]
