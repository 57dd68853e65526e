# deliberate test bug: CYCLES bits 29 and 31 read as 0 and bit 30 as a copy of bit 28, as a select into the read data registers of release 1.0 would give
s/^( *CYCLES_INDEX: read_register = )cycle_count;$/\1{1'b0, cycle_count[28], 1'b0, cycle_count[28:0]};/
