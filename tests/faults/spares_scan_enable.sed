# deliberate test bug: the scan enable of spare_000_sdff moves from its tie net onto scan_en
s/ \( spare_000_sdff SE \)//
/^NETS /,/^END NETS/ s/^( *- scan_en )/\1( spare_000_sdff SE ) /
