# spare cells taken by metal-only ECOs: cell, release, role in the ECO's script, connections after the ECO.
# best_sad and block_done are read from their registers' QN, which carry the inverse.
spare_x3y4_nand0  1.6  high      Y = best_sad[15] or best_sad[14]
spare_x3y4_nand1  1.6  low       Y = best_sad[13] or best_sad[12]
spare_x3y4_or0    1.6  poor      Y = best SAD of 4,096 or more
spare_x3y4_inv1   1.6  done      Y = block_done
spare_x3y4_ao0    1.6  next      Y = next poor_match: the new value while block_done, else the held one
spare_x3y4_flop0  1.6  register  poor_match register on the clk root, QN = not poor_match, scan connections kept
spare_x3y4_inv0   1.6  held      Y = poor_match
spare_x3y4_and0   1.6  keep      Y = confidence kept: the keep term of 1.5 and not poor_match
