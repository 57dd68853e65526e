# deliberate test bug: the first spare flop is left out of the spare list
0,/_sdff$/{/_sdff$/d}
