# deliberate test bug: the output of spare_000_inv_0 is joined to its cluster's tie net, which it then loads
/^NETS /,/^END NETS/ s/^( *- spare_000_lo )/\1( spare_000_inv_0 Y ) /
