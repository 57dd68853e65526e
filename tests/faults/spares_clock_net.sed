# deliberate test bug: the clock pin of spare_000_sdff moves from its tie net onto clk
s/ \( spare_000_sdff CLK \)//
/^NETS /,/^END NETS/ s/^( *- clk )/\1( spare_000_sdff CLK ) /
