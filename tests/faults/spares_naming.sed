# deliberate test bug: the XOR2 of cluster spare_000 is renamed to a kind that the spare plan does not have
s/spare_000_xor2/spare_000_xnor2/g
