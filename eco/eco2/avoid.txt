# Pins and segments that the router cannot reach with every other wire held
# Kinds: 'spare NAME' is a spare that scripts/eco_assign.py does not use (a flop of a group whose
# tie cell is listed takes the HI output of the nearest other group's tie cell); 'tap NET LAYER
# XMIN YMIN XMAX YMAX' is a segment of a tapped net that eco/eco2/route.tcl does not join its
# branch to. Each entry comes from a trial route of the change (runs/eco2.rst).
#
# Named by the router's pin access (DRT-0073/0074)
spare	spare_lane1_0_nand2_1_3
spare	spare_output_2_a21oi_1_0
spare	spare_regs_1_mux2_1_0
spare	spare_regs_1_nor4_1_0
spare	spare_regs_1_sdfrtp_1_1
spare	spare_regs_2_mux2_1_0
spare	spare_regs_2_sdfrtp_1_1
spare	spare_regs_2_tie
spare	spare_regs_2_o21ai_1_1
spare	spare_lane0_0_nand2_1_2
# Spares beside which a trial route left violations of the changed nets
spare	spare_regs_1_nor4_1_1
spare	spare_regs_2_a21oi_1_0
spare	spare_regs_2_a21oi_1_1
spare	spare_regs_2_mux2_1_1
spare	spare_regs_2_nor2_1_0
spare	spare_regs_2_nor2_1_1
spare	spare_regs_2_nor2_1_2
spare	spare_regs_2_nand2_1_0
spare	spare_regs_2_nand2_1_3
spare	spare_regs_2_o21ai_1_0
spare	spare_regs_1_nor2_1_2
spare	spare_regs_0_nor4_1_1
spare	spare_joiner_0_nand2_1_2
spare	spare_joiner_1_nand4_1_0
spare	spare_joiner_2_nand2_1_0
spare	spare_output_0_nor2_1_0
spare	spare_output_2_nand4_1_0
spare	spare_lane1_0_nand2_1_2
spare	spare_lane4_0_nor4_1_1
spare	spare_lane6_0_a21oi_1_0
spare	spare_lane6_0_nor2_1_2
spare	spare_table_1_mux2_1_0
# Tap segments of about 1 to 2.4 um between two vias, at whose ends the branch shorted with a
# held net or a rail
tap	net6551 met2 1212720 930150 1212860 931160
tap	u_regs/_1857_ met2 1521380 939520 1521520 940680
tap	net327 met2 1316220 937140 1316360 939515
# Tap segments on met1 beside a register's output pin, where the branch broke the spacing rule
tap	net567 met1 1987655 1110880 1989800 1111020
tap	net549 met1 2041640 1064640 2043165 1064780
