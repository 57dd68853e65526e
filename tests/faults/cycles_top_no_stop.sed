# deliberate test bug: the count no longer stops at 0xFFFF_FFFF and wraps to 0, as mutant 105 of the release 1.1 review draw makes it
s/^( *assign count_step = \(counting \| beat_accepted\) & ~abort & )~\(&cycle_count\);$/\1~(1'b0);/
