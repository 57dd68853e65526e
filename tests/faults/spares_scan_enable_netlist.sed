# deliberate test bug: the scan enable of spare_000_sdff is driven from scan_en instead of its tie cell
s/\.SE\(spare_000_lo\)/.SE(scan_en)/
