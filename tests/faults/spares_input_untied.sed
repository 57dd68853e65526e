# deliberate test bug: input A of spare_000_nand2_0 is taken off its tie net and left open
s/ \( spare_000_nand2_0 A \)//
