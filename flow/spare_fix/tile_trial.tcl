# Island 10, beside the softmax's block registers near the middle of the tile: a NAND of the inverted
# outputs of block_fixed[24] and block_fixed[25], captured by the island's first flop in place of its tie
spare_10_nand_0 A spare_10_high u_softmax._00113_
spare_10_nand_0 B spare_10_high u_softmax._00114_
spare_10_nand_0 Y - spare_10_fix
spare_10_flop_0 D spare_10_low spare_10_fix
