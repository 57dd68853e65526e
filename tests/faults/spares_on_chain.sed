# deliberate test bug: the scan input of spare_000_sdff moves from its tie net onto the scan_in[0] port net
s/ \( spare_000_sdff SI \)//
/^NETS /,/^END NETS/ s/^( *- scan_in\[0\] )/\1( spare_000_sdff SI ) /
