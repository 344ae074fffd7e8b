# The functional constraints with clk at 2 ns, which no clock gate's enable meets.
source constraints/func.sdc
create_clock -name clk -period 2.0 [get_ports clk]
set_propagated_clock [get_clocks clk]
