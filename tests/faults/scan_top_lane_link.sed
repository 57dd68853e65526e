# deliberate test bug: scan_in[3] of u_lane5 is tied low, which cuts top chain 23 where it enters the lane
/^ *racc_lane u_lane5 /,/;/ s/\.scan_in({[^,]*,/.scan_in({1'b0,/
