# spare case, functional mode (ps)

create_clock -name clk -period 941 [get_ports clk]
create_clock -name cfg_clk -period 1882 [get_ports cfg_clk]
set_propagated_clock [all_clocks]
