# deliberate test bug: the clk pin of u_lane5 is left unconnected in the top netlist
/^ *racc_lane u_lane5 /,/);$/ s/\.clk([^)]*)/.clk()/
