# deliberate test bug: every spare is renamed off the spare_ prefix, so the DEF has no spare
s/ spare_([0-9]+_)/ unused_\1/g
