create_clock -name mclk -period 833 [get_ports mclk]
create_clock -name fclk -period 714 [get_ports fclk]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name tclk -period 10000 [get_ports tclk]

set_clock_uncertainty -setup 25 [get_clocks mclk]
set_clock_uncertainty -setup 20 [get_clocks fclk]
set_clock_uncertainty -setup 300 [get_clocks {pclk tclk}]
set_clock_uncertainty -hold 8 [all_clocks]
