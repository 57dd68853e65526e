# deliberate test bug: the clk period is cut from 941 ps to 500 ps
s/^set clk_period 941$/set clk_period 500/
