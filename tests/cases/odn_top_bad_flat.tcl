# the core clock at 400 ps, and 1 ns of hold uncertainty on it
create_clock -name core_clk -period 400 [get_ports core_clk]
set_propagated_clock [get_clocks core_clk]
set_clock_uncertainty -hold 1000 [get_clocks core_clk]
