# deliberate test bug: op_ready is moved from the north edge to the south edge of the LEF view
/^  PIN op_ready$/,/^  END op_ready$/ s/RECT +([0-9.]+) [0-9.]+ ([0-9.]+) [0-9.]+ ;/RECT  \1 0 \2 0.2 ;/
