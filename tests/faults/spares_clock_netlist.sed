# deliberate test bug: the clock pin of spare_000_sdff is driven from clk instead of its tie cell
s/\.CLK\(spare_000_lo\)/.CLK(clk)/
