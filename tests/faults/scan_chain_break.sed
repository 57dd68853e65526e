# deliberate test bug: the scan input of the acc_parity_error flop is tied low, which cuts its chain in two
/^ *SDFH.* \\acc_parity_error\$/,/;/ s/\.SI([^)]*)/.SI(1'b0)/
