# Island 2, on hclk beside the AHB-Lite slave: a NAND and an inverter give the AND of the inverted outputs of
# phase_addr[3] and phase_addr[4], captured by the island's first flop in place of its tie
spare_2_nand_0 A spare_2_high u_ahb_slave._004_
spare_2_nand_0 B spare_2_high u_ahb_slave._005_
spare_2_nand_0 Y - spare_2_fix_nand
spare_2_inv_0 A spare_2_low spare_2_fix_nand
spare_2_inv_0 Y - spare_2_fix
spare_2_flop_0 D spare_2_low spare_2_fix

# Revision bit 0 from its tie-high cell, so that ID reads 0x46410703
u_ahb_slave._192_ B1 u_ahb_slave._023_ u_ahb_slave.u_revision.gen_bit[0].tie_high
