# scan_en held at 0 at the pin of u_lane1
/^ *racc_lane u_lane1 \(/,/^ *\);/ s/\.scan_en( +)\(scan_en\)/.scan_en\1(1'b0)/
