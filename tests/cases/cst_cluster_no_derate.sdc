# a cluster constraints file without derates, which the Liberty check must refuse
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
