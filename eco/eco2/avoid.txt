# Pins that the router cannot reach with every other wire held
# Each was named by the router's pin access (DRT-0073/0074) in a trial route of the change. A
# spare listed here is not used; a flop of a group whose tie cell is listed takes the HI output
# of the nearest other group's tie cell.
spare	spare_lane1_0_nand2_1_3
spare	spare_output_2_a21oi_1_0
spare	spare_regs_1_mux2_1_0
spare	spare_regs_1_nor4_1_0
spare	spare_regs_1_sdfrtp_1_1
spare	spare_regs_2_mux2_1_0
spare	spare_regs_2_sdfrtp_1_1
spare	spare_regs_2_tie
# Spares beside which a trial route left violations of the changed nets
spare	spare_regs_1_nor4_1_1
spare	spare_regs_2_a21oi_1_0
spare	spare_regs_2_a21oi_1_1
spare	spare_regs_2_mux2_1_1
spare	spare_regs_2_nor2_1_0
spare	spare_regs_2_nor2_1_2
spare	spare_joiner_1_nand4_1_0
spare	spare_output_2_nand4_1_0
