# The gate of byte 1 of MOD_Q[27] on the inverted cfg_clk, so that the byte loads half a cycle early
/^ *racc_clock_gate u_q_gate \(/,/^ *\);/ s/\.clk( +)\(cfg_clk\)/.clk\1((entry == 27 \&\& b == 1) ? ~cfg_clk : cfg_clk)/
