# core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register ring clock
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
set_clock_uncertainty -setup $ring_setup_uncertainty [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks clk_ring]
