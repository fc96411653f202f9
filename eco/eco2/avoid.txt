# Pins that the router cannot reach with every other wire held
# Each was named by the router's pin access (DRT-0073/0074) in a trial route of the change. A
# spare listed here is not used; a group whose tie cell is listed gives no flop, since a used
# flop takes the tie cell's HI output. An old pin listed here is not taken as a branch's anchor.
spare	spare_regs_1_nor4_1_0
spare	spare_regs_2_mux2_1_0
spare	spare_regs_2_sdfrtp_1_1
spare	spare_regs_2_tie
anchor	u_regs/_3625_/B2
spare	spare_regs_1_sdfrtp_1_1
anchor	u_regs/g_row[22].g_tap[3].g_used.value[5]$_SDFF_PP0_/SCD
anchor	u_joiner/g_lane[0].u_lane/result[3]$_DFF_P_/SCD
spare	spare_lane1_0_nand2_1_3
spare	spare_output_2_a21oi_1_0
spare	spare_regs_2_mux2_1_1
spare	spare_regs_2_a21oi_1_1
spare	spare_joiner_1_o21ai_1_0
spare	spare_joiner_1_nand4_1_1
spare	spare_output_2_nor4_1_1
spare	spare_regs_2_nor2_1_0
spare	spare_output_2_nand2_1_1
spare	spare_regs_1_mux2_1_0
anchor	u_regs/_3550_/B
anchor	u_regs/_2373_/B1
anchor	u_regs/_2546_/B
anchor	u_regs/_2416_/B1
anchor	u_regs/_2146_/B1
spare	spare_lane6_0_nor2_1_2
spare	spare_joiner_1_nor4_1_1
spare	spare_output_2_nor2_1_0
spare	spare_regs_1_nor4_1_1
spare	spare_output_2_nand4_1_0
spare	spare_regs_2_a21oi_1_0
spare	spare_lane5_0_nor4_1_1
spare	spare_lane5_0_nor2_1_0
spare	spare_lane5_0_nand4_1_0
spare	spare_lane5_0_a21oi_1_0
spare	spare_lane0_0_nand2_1_2
spare	spare_lane5_0_nand2_1_0
spare	spare_lane0_0_nand2_1_1
spare	spare_lane0_0_o21ai_1_0
spare	spare_lane0_0_nor2_1_0
spare	spare_lane0_0_a21oi_1_1
spare	spare_lane0_0_nor4_1_0
spare	spare_lane0_0_nand2_1_0
spare	spare_regs_2_nor2_1_2
anchor	u_regs/_1998_/B
anchor	u_regs/_1998_/A
anchor	u_regs/_1989_/A_N
spare	spare_joiner_1_a21oi_1_0
