# deliberate test bug: dr_data[279] of partition 4 is moved from the south edge to the north edge of the die, above the same x
/^ *- dr_data\[279\] \+ NET /,/;/ s/\+ (FIXED|PLACED) \( ([0-9]+) [0-9]+ \) N ;/+ \1 ( \2 263680 ) S ;/
