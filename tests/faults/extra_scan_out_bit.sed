# scan_out of chain 13 stuck at 1
s/^( *assign scan_out\[LANES\*LANE_CHAINS-1:0\] = lane_scan_out_q);$/\1 | 32'h0000_2000;/
