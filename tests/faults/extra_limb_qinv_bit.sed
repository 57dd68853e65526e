# Bit 5 of MOD_QINV entry 2 stuck at 0 on its way to the lanes
s/^( *\| \(mod_qinv_table\[entry\] & \{RESIDUE_BITS\{limb_onehot\[entry\]\}\})\);$/\1 \& ~(RESIDUE_BITS'(entry == 2) << 5));/
