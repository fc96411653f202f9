# Spare assignment, written by scripts/eco_assign.py from the gate list
# gate	spare	type	pins	distance_um
lane_0_ones3_n	spare_lane3_0_nand4_1_0	nand4	Y=fs_lane_0_ones3_n A=_2174_ B=_2175_ C=_2176_ D=_2177_	189
lane_1_ones3_n	spare_lane1_0_nand4_1_1	nand4	Y=fs_lane_1_ones3_n A=_2182_ B=_2183_ C=_2184_ D=_2185_	512
lane_2_ones3_n	spare_lane6_0_nand4_1_1	nand4	Y=fs_lane_2_ones3_n A=_2190_ B=_2191_ C=_2192_ D=_2193_	668
lane_3_ones3_n	spare_output_0_nand4_1_0	nand4	Y=fs_lane_3_ones3_n A=_2198_ B=_2199_ C=_2200_ D=_2201_	3
lane_4_ones3_n	spare_lane4_0_nand4_1_1	nand4	Y=fs_lane_4_ones3_n A=_2206_ B=_2207_ C=_2208_ D=_2209_	449
lane_5_ones3_n	spare_lane7_0_nand4_1_1	nand4	Y=fs_lane_5_ones3_n A=_2214_ B=_2215_ C=_2216_ D=_2217_	845
lane_6_ones3_n	spare_lane2_0_nand4_1_0	nand4	Y=fs_lane_6_ones3_n A=_2222_ B=_2223_ C=_2224_ D=_2225_	135
lane_7_ones3_n	spare_output_1_nand4_1_0	nand4	Y=fs_lane_7_ones3_n A=_2230_ B=_2231_ C=_2232_ D=_2233_	55
lane_0_ones5	spare_lane3_0_a21oi_1_1	a21oi	Y=fs_lane_0_ones5 A1=_2178_ A2=_2179_ B1=fs_lane_0_ones3_n	111
lane_1_ones5	spare_lane1_0_a21oi_1_0	a21oi	Y=fs_lane_1_ones5 A1=_2186_ A2=_2187_ B1=fs_lane_1_ones3_n	338
lane_2_ones5	spare_lane6_0_a21oi_1_1	a21oi	Y=fs_lane_2_ones5 A1=_2194_ A2=_2195_ B1=fs_lane_2_ones3_n	432
lane_3_ones5	spare_output_0_a21oi_1_0	a21oi	Y=fs_lane_3_ones5 A1=_2202_ A2=_2203_ B1=fs_lane_3_ones3_n	10
lane_4_ones5	spare_lane4_0_a21oi_1_1	a21oi	Y=fs_lane_4_ones5 A1=_2210_ A2=_2211_ B1=fs_lane_4_ones3_n	285
lane_5_ones5	spare_lane7_0_a21oi_1_1	a21oi	Y=fs_lane_5_ones5 A1=_2218_ A2=_2219_ B1=fs_lane_5_ones3_n	578
lane_6_ones5	spare_lane2_0_a21oi_1_1	a21oi	Y=fs_lane_6_ones5 A1=_2226_ A2=_2227_ B1=fs_lane_6_ones3_n	93
lane_7_ones5	spare_output_1_a21oi_1_0	a21oi	Y=fs_lane_7_ones5 A1=_2234_ A2=_2235_ B1=fs_lane_7_ones3_n	17
lane_0_ones6_n	spare_lane3_0_nand2_1_0	nand2	Y=fs_lane_0_ones6_n A=fs_lane_0_ones5 B=_2180_	89
lane_1_ones6_n	spare_lane1_0_nand2_1_1	nand2	Y=fs_lane_1_ones6_n A=fs_lane_1_ones5 B=_2188_	252
lane_2_ones6_n	spare_lane6_0_nand2_1_2	nand2	Y=fs_lane_2_ones6_n A=fs_lane_2_ones5 B=_2196_	334
lane_3_ones6_n	spare_output_0_nand2_1_0	nand2	Y=fs_lane_3_ones6_n A=fs_lane_3_ones5 B=_2204_	11
lane_4_ones6_n	spare_lane4_0_nand2_1_2	nand2	Y=fs_lane_4_ones6_n A=fs_lane_4_ones5 B=_2212_	217
lane_5_ones6_n	spare_lane7_0_nand2_1_3	nand2	Y=fs_lane_5_ones6_n A=fs_lane_5_ones5 B=_2220_	418
lane_6_ones6_n	spare_lane2_0_nand2_1_3	nand2	Y=fs_lane_6_ones6_n A=fs_lane_6_ones5 B=_2228_	71
lane_7_ones6_n	spare_output_1_nand2_1_1	nand2	Y=fs_lane_7_ones6_n A=fs_lane_7_ones5 B=_2236_	18
lane_0_zeros4	spare_lane3_0_nor4_1_0	nor4	Y=fs_lane_0_zeros4 A=_2175_ B=_2176_ C=_2177_ D=_2178_	171
lane_1_zeros4	spare_lane1_0_nor4_1_0	nor4	Y=fs_lane_1_zeros4 A=_2183_ B=_2184_ C=_2185_ D=_2186_	520
lane_2_zeros4	spare_lane6_0_nor4_1_1	nor4	Y=fs_lane_2_zeros4 A=_2191_ B=_2192_ C=_2193_ D=_2194_	666
lane_3_zeros4	spare_output_0_nor4_1_0	nor4	Y=fs_lane_3_zeros4 A=_2199_ B=_2200_ C=_2201_ D=_2202_	7
lane_4_zeros4	spare_lane4_0_nor4_1_1	nor4	Y=fs_lane_4_zeros4 A=_2207_ B=_2208_ C=_2209_ D=_2210_	452
lane_5_zeros4	spare_lane7_0_nor4_1_1	nor4	Y=fs_lane_5_zeros4 A=_2215_ B=_2216_ C=_2217_ D=_2218_	854
lane_6_zeros4	spare_lane2_0_nor4_1_0	nor4	Y=fs_lane_6_zeros4 A=_2223_ B=_2224_ C=_2225_ D=_2226_	138
lane_7_zeros4	spare_output_1_nor4_1_0	nor4	Y=fs_lane_7_zeros4 A=_2231_ B=_2232_ C=_2233_ D=_2234_	51
lane_0_zeros6	spare_lane3_0_nor2_1_1	nor2	Y=fs_lane_0_zeros6 A=_2179_ B=_2180_	167
lane_1_zeros6	spare_lane1_0_nor2_1_2	nor2	Y=fs_lane_1_zeros6 A=_2187_ B=_2188_	513
lane_2_zeros6	spare_lane6_0_nor2_1_1	nor2	Y=fs_lane_2_zeros6 A=_2195_ B=_2196_	661
lane_3_zeros6	spare_output_0_nor2_1_0	nor2	Y=fs_lane_3_zeros6 A=_2203_ B=_2204_	10
lane_4_zeros6	spare_lane4_0_nor2_1_0	nor2	Y=fs_lane_4_zeros6 A=_2211_ B=_2212_	438
lane_5_zeros6	spare_lane7_0_nor2_1_0	nor2	Y=fs_lane_5_zeros6 A=_2219_ B=_2220_	856
lane_6_zeros6	spare_lane2_0_nor2_1_2	nor2	Y=fs_lane_6_zeros6 A=_2227_ B=_2228_	152
lane_7_zeros6	spare_output_1_nor2_1_2	nor2	Y=fs_lane_7_zeros6 A=_2235_ B=_2236_	21
lane_0_low_ok	spare_lane3_0_nand2_1_1	nand2	Y=fs_lane_0_low_ok A=_2174_ B=net1311	246
lane_1_low_ok	spare_lane1_0_nand2_1_0	nand2	Y=fs_lane_1_low_ok A=_2182_ B=net1311	512
lane_2_low_ok	spare_lane6_0_nand2_1_0	nand2	Y=fs_lane_2_low_ok A=_2190_ B=net1311	665
lane_3_low_ok	spare_output_0_nand2_1_3	nand2	Y=fs_lane_3_low_ok A=_2198_ B=net1311	10
lane_4_low_ok	spare_lane4_0_nand2_1_3	nand2	Y=fs_lane_4_low_ok A=_2206_ B=net1311	442
lane_5_low_ok	spare_lane7_0_nand2_1_1	nand2	Y=fs_lane_5_low_ok A=_2214_ B=net1311	829
lane_6_low_ok	spare_lane2_0_nand2_1_0	nand2	Y=fs_lane_6_low_ok A=_2222_ B=net1311	228
lane_7_low_ok	spare_output_1_nand2_1_2	nand2	Y=fs_lane_7_low_ok A=_2230_ B=net1311	44
lane_0_low_n	spare_lane3_0_nand4_1_1	nand4	Y=fs_lane_0_low_n A=fs_lane_0_zeros4 B=fs_lane_0_zeros6 C=_2181_ D=fs_lane_0_low_ok	57
lane_1_low_n	spare_lane1_0_nand4_1_0	nand4	Y=fs_lane_1_low_n A=fs_lane_1_zeros4 B=fs_lane_1_zeros6 C=_2189_ D=fs_lane_1_low_ok	131
lane_2_low_n	spare_lane6_0_nand4_1_0	nand4	Y=fs_lane_2_low_n A=fs_lane_2_zeros4 B=fs_lane_2_zeros6 C=_2197_ D=fs_lane_2_low_ok	172
lane_3_low_n	spare_output_0_nand4_1_1	nand4	Y=fs_lane_3_low_n A=fs_lane_3_zeros4 B=fs_lane_3_zeros6 C=_2205_ D=fs_lane_3_low_ok	5
lane_4_low_n	spare_lane4_0_nand4_1_0	nand4	Y=fs_lane_4_low_n A=fs_lane_4_zeros4 B=fs_lane_4_zeros6 C=_2213_ D=fs_lane_4_low_ok	118
lane_5_low_n	spare_lane7_0_nand4_1_0	nand4	Y=fs_lane_5_low_n A=fs_lane_5_zeros4 B=fs_lane_5_zeros6 C=_2221_ D=fs_lane_5_low_ok	221
lane_6_low_n	spare_lane2_0_nand4_1_1	nand4	Y=fs_lane_6_low_n A=fs_lane_6_zeros4 B=fs_lane_6_zeros6 C=_2229_ D=fs_lane_6_low_ok	43
lane_7_low_n	spare_output_1_nand4_1_1	nand4	Y=fs_lane_7_low_n A=fs_lane_7_zeros4 B=fs_lane_7_zeros6 C=_2237_ D=fs_lane_7_low_ok	9
lane_0_hit	spare_lane3_0_o21ai_1_0	o21ai	Y=fs_lane_0_hit A1=fs_lane_0_ones6_n A2=_2181_ B1=fs_lane_0_low_n	58
lane_1_hit	spare_lane1_0_o21ai_1_0	o21ai	Y=fs_lane_1_hit A1=fs_lane_1_ones6_n A2=_2189_ B1=fs_lane_1_low_n	166
lane_2_hit	spare_lane6_0_o21ai_1_0	o21ai	Y=fs_lane_2_hit A1=fs_lane_2_ones6_n A2=_2197_ B1=fs_lane_2_low_n	221
lane_3_hit	spare_output_0_o21ai_1_1	o21ai	Y=fs_lane_3_hit A1=fs_lane_3_ones6_n A2=_2205_ B1=fs_lane_3_low_n	11
lane_4_hit	spare_lane4_0_o21ai_1_0	o21ai	Y=fs_lane_4_hit A1=fs_lane_4_ones6_n A2=_2213_ B1=fs_lane_4_low_n	142
lane_5_hit	spare_lane7_0_o21ai_1_1	o21ai	Y=fs_lane_5_hit A1=fs_lane_5_ones6_n A2=_2221_ B1=fs_lane_5_low_n	274
lane_6_hit	spare_lane2_0_o21ai_1_0	o21ai	Y=fs_lane_6_hit A1=fs_lane_6_ones6_n A2=_2229_ B1=fs_lane_6_low_n	45
lane_7_hit	spare_output_1_o21ai_1_1	o21ai	Y=fs_lane_7_hit A1=fs_lane_7_ones6_n A2=_2237_ B1=fs_lane_7_low_n	8
none_0123	spare_joiner_1_nor4_1_0	nor4	Y=fs_none_0123 A=fs_lane_0_hit B=fs_lane_1_hit C=fs_lane_2_hit D=fs_lane_3_hit	126
none_4567	spare_output_2_nor4_1_0	nor4	Y=fs_none_4567 A=fs_lane_4_hit B=fs_lane_5_hit C=fs_lane_6_hit D=fs_lane_7_hit	117
take_n	spare_joiner_1_nand2_1_1	nand2	Y=fs_take_n A=net155 B=net10647	506
now	spare_joiner_1_a21oi_1_1	a21oi	Y=fs_now A1=fs_none_0123 A2=fs_none_4567 B1=fs_take_n	76
hold_n	spare_output_2_a21oi_1_1	a21oi	Y=fs_hold_n A1=net10647 A2=u_output/full_last B1=fs_now	445
event	spare_output_2_inv_2_0	inv	Y=fs_event A=fs_hold_n	3
full_last	spare_joiner_1_sdfrtp_1_0	sdfrtp	Q=u_output/full_last D=fs_now SCD=fs_now SCE=fs_spare_joiner_1_hi RESET_B=fs_spare_joiner_1_hi CLK=clknet_leaf_25_clk_d_tap5_clock	11
d_full	spare_output_2_sdfrtp_1_1	sdfrtp	Q=u_output/d_full D=fs_event SCD=fs_event SCE=fs_spare_output_2_hi RESET_B=fs_spare_output_2_hi CLK=clknet_leaf_20_clk_d_tap6_clock	8
status_clear_n	spare_regs_2_nand2_1_3	nand2	Y=fs_status_clear_n A=u_regs/w_data[3] B=net4928	48
status_n	spare_joiner_0_a21oi_1_1	a21oi	Y=fs_status_n A1=u_regs/irq_status[3] A2=fs_status_clear_n B1=u_output/d_full	638
status_next	spare_regs_2_nor2_1_1	nor2	Y=fs_status_next A=fs_status_n B=net9394	20
enable_mux	spare_joiner_0_mux2_1_1	mux2	X=fs_enable_mux A0=u_regs/irq_enable[3] A1=u_regs/w_data[3] S=u_regs/_1857_	150
enable_mux_n	spare_joiner_0_inv_2_0	inv	Y=fs_enable_mux_n A=fs_enable_mux	9
enable_next	spare_joiner_0_nor2_1_0	nor2	Y=fs_enable_next A=fs_enable_mux_n B=net9394	83
irq_n	spare_joiner_0_a21oi_1_0	a21oi	Y=fs_irq_n A1=fs_status_next A2=fs_enable_next B1=u_regs/_1916_	99
irq_next	spare_joiner_0_inv_2_1	inv	Y=fs_irq_next A=fs_irq_n	8
irq_status_3	spare_regs_2_sdfrtp_1_0	sdfrtp	Q=u_regs/irq_status[3] D=fs_status_next SCD=fs_status_next SCE=fs_spare_joiner_0_hi RESET_B=fs_spare_joiner_0_hi CLK=clknet_leaf_8_clk_c_tap1_clock	6
irq_enable_3	spare_regs_1_sdfrtp_1_0	sdfrtp	Q=u_regs/irq_enable[3] D=fs_enable_next SCD=fs_enable_next SCE=fs_spare_regs_1_hi RESET_B=fs_spare_regs_1_hi CLK=clknet_leaf_9_clk_c_tap1_clock	62
irq_d		rewire	u_regs/irq$_SDFF_PP0_ D=fs_irq_next	
read_zero_a	spare_regs_0_nor4_1_1	nor4	Y=fs_read_zero_a A=net8797 B=net327 C=net6551 D=net802	86
read_zero_b	spare_regs_0_nor4_1_0	nor4	Y=fs_read_zero_b A=net800 B=net798 C=net5815 D=net8189	101
read_select	spare_regs_1_mux2_1_1	mux2	X=fs_read_select A0=u_regs/irq_status[3] A1=u_regs/irq_enable[3] S=net793	47
read_hit_n	spare_regs_0_nand4_1_0	nand4	Y=fs_read_hit_n A=fs_read_zero_a B=fs_read_zero_b C=u_regs/_0430_ D=fs_read_select	60
read_take	spare_regs_1_nor2_1_2	nor2	Y=fs_read_take A=fs_read_hit_n B=net4137	46
read_n	spare_regs_1_nor2_1_1	nor2	Y=fs_read_n A=u_regs/_1104_ B=fs_read_take	50
read_next	spare_regs_1_inv_2_1	inv	Y=fs_read_next A=fs_read_n	3
read_d		rewire	u_regs/axi_rdata[3]$_SDFFE_PP0P_ D=fs_read_next	
