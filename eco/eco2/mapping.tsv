# Spare assignment, written by scripts/eco_assign.py from the gate list
# gate	spare	type	pins	distance_um
lane_0_ones3_n	spare_lane7_0_nand4_1_1	nand4	Y=fs_lane_0_ones3_n A=net544 B=net555 C=fs_det_2 D=net577	672
lane_1_ones3_n	spare_lane6_0_nand4_1_1	nand4	Y=fs_lane_1_ones3_n A=net606 B=net607 C=net545 D=net546	644
lane_2_ones3_n	spare_lane4_0_nand4_1_1	nand4	Y=fs_lane_2_ones3_n A=net551 B=net552 C=fs_det_18 D=net554	473
lane_3_ones3_n	spare_setup_0_nand4_1_0	nand4	Y=fs_lane_3_ones3_n A=net560 B=net561 C=net562 D=net563	500
lane_4_ones3_n	spare_lane3_0_nand4_1_0	nand4	Y=fs_lane_4_ones3_n A=net569 B=net570 C=net571 D=net572	302
lane_5_ones3_n	spare_output_0_nand4_1_1	nand4	Y=fs_lane_5_ones3_n A=net578 B=net579 C=net580 D=net581	8
lane_6_ones3_n	spare_lane2_0_nand4_1_1	nand4	Y=fs_lane_6_ones3_n A=net586 B=net587 C=net589 D=net590	88
lane_7_ones3_n	spare_output_1_nand4_1_1	nand4	Y=fs_lane_7_ones3_n A=net595 B=net596 C=net597 D=net598	69
lane_0_ones45_n	spare_lane7_0_nand2_1_3	nand2	Y=fs_lane_0_ones45_n A=net588 B=fs_det_5	664
lane_1_ones45_n	spare_lane6_0_nand2_1_2	nand2	Y=fs_lane_1_ones45_n A=net547 B=net548	613
lane_2_ones45_n	spare_lane4_0_nand2_1_2	nand2	Y=fs_lane_2_ones45_n A=net556 B=net557	465
lane_3_ones45_n	spare_setup_0_nand2_1_2	nand2	Y=fs_lane_3_ones45_n A=net564 B=fs_det_29	508
lane_4_ones45_n	spare_lane3_0_nand2_1_0	nand2	Y=fs_lane_4_ones45_n A=net573 B=net574	296
lane_5_ones45_n	spare_output_0_nand2_1_2	nand2	Y=fs_lane_5_ones45_n A=net582 B=net583	10
lane_6_ones45_n	spare_lane2_0_nand2_1_3	nand2	Y=fs_lane_6_ones45_n A=net591 B=net592	154
lane_7_ones45_n	spare_output_1_nand2_1_1	nand2	Y=fs_lane_7_ones45_n A=net600 B=net601	4
lane_0_ones5	spare_lane7_0_nor2_1_0	nor2	Y=fs_lane_0_ones5 A=fs_lane_0_ones3_n B=fs_lane_0_ones45_n	12
lane_1_ones5	spare_lane6_0_nor2_1_1	nor2	Y=fs_lane_1_ones5 A=fs_lane_1_ones3_n B=fs_lane_1_ones45_n	8
lane_2_ones5	spare_lane4_0_nor2_1_0	nor2	Y=fs_lane_2_ones5 A=fs_lane_2_ones3_n B=fs_lane_2_ones45_n	3
lane_3_ones5	spare_setup_0_nor2_1_1	nor2	Y=fs_lane_3_ones5 A=fs_lane_3_ones3_n B=fs_lane_3_ones45_n	16
lane_4_ones5	spare_lane3_0_nor2_1_2	nor2	Y=fs_lane_4_ones5 A=fs_lane_4_ones3_n B=fs_lane_4_ones45_n	9
lane_5_ones5	spare_output_0_nor2_1_2	nor2	Y=fs_lane_5_ones5 A=fs_lane_5_ones3_n B=fs_lane_5_ones45_n	10
lane_6_ones5	spare_lane2_0_nor2_1_2	nor2	Y=fs_lane_6_ones5 A=fs_lane_6_ones3_n B=fs_lane_6_ones45_n	6
lane_7_ones5	spare_output_1_nor2_1_0	nor2	Y=fs_lane_7_ones5 A=fs_lane_7_ones3_n B=fs_lane_7_ones45_n	8
lane_0_ones6_n	spare_lane7_0_nand2_1_1	nand2	Y=fs_lane_0_ones6_n A=fs_lane_0_ones5 B=net604	296
lane_1_ones6_n	spare_lane6_0_nand2_1_0	nand2	Y=fs_lane_1_ones6_n A=fs_lane_1_ones5 B=net549	312
lane_2_ones6_n	spare_lane4_0_nand2_1_3	nand2	Y=fs_lane_2_ones6_n A=fs_lane_2_ones5 B=net558	239
lane_3_ones6_n	spare_setup_0_nand2_1_3	nand2	Y=fs_lane_3_ones6_n A=fs_lane_3_ones5 B=net567	251
lane_4_ones6_n	spare_lane3_0_nand2_1_1	nand2	Y=fs_lane_4_ones6_n A=fs_lane_4_ones5 B=net575	156
lane_5_ones6_n	spare_output_0_nand2_1_1	nand2	Y=fs_lane_5_ones6_n A=fs_lane_5_ones5 B=net584	7
lane_6_ones6_n	spare_lane2_0_nand2_1_0	nand2	Y=fs_lane_6_ones6_n A=fs_lane_6_ones5 B=net593	76
lane_7_ones6_n	spare_output_1_nand2_1_3	nand2	Y=fs_lane_7_ones6_n A=fs_lane_7_ones5 B=net602	56
lane_0_zeros4	spare_lane7_0_nor4_1_1	nor4	Y=fs_lane_0_zeros4 A=net555 B=fs_det_2 C=net577 D=net588	675
lane_1_zeros4	spare_lane6_0_nor4_1_1	nor4	Y=fs_lane_1_zeros4 A=net607 B=net545 C=net546 D=net547	646
lane_2_zeros4	spare_lane4_0_nor4_1_0	nor4	Y=fs_lane_2_zeros4 A=net552 B=fs_det_18 C=net554 D=net556	485
lane_3_zeros4	spare_setup_0_nor4_1_0	nor4	Y=fs_lane_3_zeros4 A=net561 B=net562 C=net563 D=net564	517
lane_4_zeros4	spare_lane3_0_nor4_1_0	nor4	Y=fs_lane_4_zeros4 A=net570 B=net571 C=net572 D=net573	286
lane_5_zeros4	spare_output_0_nor4_1_0	nor4	Y=fs_lane_5_zeros4 A=net579 B=net580 C=net581 D=net582	10
lane_6_zeros4	spare_lane2_0_nor4_1_0	nor4	Y=fs_lane_6_zeros4 A=net587 B=net589 C=net590 D=net591	85
lane_7_zeros4	spare_output_1_nor4_1_0	nor4	Y=fs_lane_7_zeros4 A=net596 B=net597 C=net598 D=net600	53
lane_0_zeros6	spare_lane7_0_nor2_1_1	nor2	Y=fs_lane_0_zeros6 A=fs_det_5 B=net604	644
lane_1_zeros6	spare_lane6_0_nor2_1_0	nor2	Y=fs_lane_1_zeros6 A=net548 B=net549	616
lane_2_zeros6	spare_lane4_0_nor2_1_2	nor2	Y=fs_lane_2_zeros6 A=net557 B=net558	472
lane_3_zeros6	spare_setup_0_nor2_1_2	nor2	Y=fs_lane_3_zeros6 A=fs_det_29 B=net567	523
lane_4_zeros6	spare_lane3_0_nor2_1_1	nor2	Y=fs_lane_4_zeros6 A=net574 B=net575	299
lane_5_zeros6	spare_output_0_nor2_1_1	nor2	Y=fs_lane_5_zeros6 A=net583 B=net584	28
lane_6_zeros6	spare_lane2_0_nor2_1_1	nor2	Y=fs_lane_6_zeros6 A=net592 B=net593	162
lane_7_zeros6	spare_output_1_nor2_1_2	nor2	Y=fs_lane_7_zeros6 A=net601 B=net602	61
lane_0_low_ok	spare_lane7_0_nand2_1_2	nand2	Y=fs_lane_0_low_ok A=net544 B=fs_word_wide_east	681
lane_1_low_ok	spare_lane6_0_nand2_1_1	nand2	Y=fs_lane_1_low_ok A=net606 B=fs_word_wide_east	633
lane_2_low_ok	spare_lane4_0_nand2_1_0	nand2	Y=fs_lane_2_low_ok A=net551 B=fs_word_wide_east	466
lane_3_low_ok	spare_setup_0_nand2_1_0	nand2	Y=fs_lane_3_low_ok A=net560 B=fs_word_wide	481
lane_4_low_ok	spare_lane3_0_nand2_1_3	nand2	Y=fs_lane_4_low_ok A=net569 B=fs_word_wide	304
lane_5_low_ok	spare_output_0_nand2_1_0	nand2	Y=fs_lane_5_low_ok A=net578 B=fs_word_wide	11
lane_6_low_ok	spare_lane2_0_nand2_1_2	nand2	Y=fs_lane_6_low_ok A=net586 B=fs_word_wide	149
lane_7_low_ok	spare_output_1_nand2_1_2	nand2	Y=fs_lane_7_low_ok A=net595 B=fs_word_wide	62
lane_0_low_n	spare_lane7_0_nand4_1_0	nand4	Y=fs_lane_0_low_n A=fs_lane_0_zeros4 B=fs_lane_0_zeros6 C=net605 D=fs_lane_0_low_ok	176
lane_1_low_n	spare_lane6_0_nand4_1_0	nand4	Y=fs_lane_1_low_n A=fs_lane_1_zeros4 B=fs_lane_1_zeros6 C=net550 D=fs_lane_1_low_ok	160
lane_2_low_n	spare_lane4_0_nand4_1_0	nand4	Y=fs_lane_2_low_n A=fs_lane_2_zeros4 B=fs_lane_2_zeros6 C=net559 D=fs_lane_2_low_ok	124
lane_3_low_n	spare_setup_0_nand4_1_1	nand4	Y=fs_lane_3_low_n A=fs_lane_3_zeros4 B=fs_lane_3_zeros6 C=net568 D=fs_lane_3_low_ok	127
lane_4_low_n	spare_lane3_0_nand4_1_1	nand4	Y=fs_lane_4_low_n A=fs_lane_4_zeros4 B=fs_lane_4_zeros6 C=net576 D=fs_lane_4_low_ok	79
lane_5_low_n	spare_output_0_nand4_1_0	nand4	Y=fs_lane_5_low_n A=fs_lane_5_zeros4 B=fs_lane_5_zeros6 C=net585 D=fs_lane_5_low_ok	2
lane_6_low_n	spare_lane2_0_nand4_1_0	nand4	Y=fs_lane_6_low_n A=fs_lane_6_zeros4 B=fs_lane_6_zeros6 C=net594 D=fs_lane_6_low_ok	35
lane_7_low_n	spare_output_1_nand4_1_0	nand4	Y=fs_lane_7_low_n A=fs_lane_7_zeros4 B=fs_lane_7_zeros6 C=net603 D=fs_lane_7_low_ok	30
lane_0_hit	spare_lane7_0_o21ai_1_1	o21ai	Y=fs_lane_0_hit A1=fs_lane_0_ones6_n A2=net605 B1=fs_lane_0_low_n	214
lane_1_hit	spare_lane6_0_o21ai_1_0	o21ai	Y=fs_lane_1_hit A1=fs_lane_1_ones6_n A2=net550 B1=fs_lane_1_low_n	208
lane_2_hit	spare_lane4_0_o21ai_1_0	o21ai	Y=fs_lane_2_hit A1=fs_lane_2_ones6_n A2=net559 B1=fs_lane_2_low_n	156
lane_3_hit	spare_setup_0_o21ai_1_1	o21ai	Y=fs_lane_3_hit A1=fs_lane_3_ones6_n A2=net568 B1=fs_lane_3_low_n	172
lane_4_hit	spare_lane3_0_o21ai_1_1	o21ai	Y=fs_lane_4_hit A1=fs_lane_4_ones6_n A2=net576 B1=fs_lane_4_low_n	83
lane_5_hit	spare_output_0_o21ai_1_1	o21ai	Y=fs_lane_5_hit A1=fs_lane_5_ones6_n A2=net585 B1=fs_lane_5_low_n	12
lane_6_hit	spare_lane2_0_o21ai_1_0	o21ai	Y=fs_lane_6_hit A1=fs_lane_6_ones6_n A2=net594 B1=fs_lane_6_low_n	45
lane_7_hit	spare_output_1_o21ai_1_1	o21ai	Y=fs_lane_7_hit A1=fs_lane_7_ones6_n A2=net603 B1=fs_lane_7_low_n	20
lane_0_drive	spare_lane7_0_buf_8_0	buf	X=fs_lane_0_hit_far A=fs_lane_0_hit	7
lane_1_drive	spare_lane6_0_buf_8_0	buf	X=fs_lane_1_hit_far A=fs_lane_1_hit	25
lane_2_drive	spare_lane4_0_buf_8_0	buf	X=fs_lane_2_hit_far A=fs_lane_2_hit	5
lane_3_drive	spare_setup_0_buf_8_0	buf	X=fs_lane_3_hit_far A=fs_lane_3_hit	11
lane_4_drive	spare_lane3_0_buf_8_0	buf	X=fs_lane_4_hit_far A=fs_lane_4_hit	11
lane_5_drive	spare_output_0_buf_8_0	buf	X=fs_lane_5_hit_far A=fs_lane_5_hit	6
lane_6_drive	spare_lane2_0_buf_8_0	buf	X=fs_lane_6_hit_far A=fs_lane_6_hit	9
lane_7_drive	spare_output_1_buf_8_0	buf	X=fs_lane_7_hit_far A=fs_lane_7_hit	8
det_18_n	spare_output_0_inv_2_0	inv	Y=fs_det_18_n A=net553	38
det_18	spare_output_0_inv_2_1	inv	Y=fs_det_18 A=fs_det_18_n	22
det_2_n	spare_lane2_0_inv_2_1	inv	Y=fs_det_2_n A=net566	139
det_2	spare_lane2_0_inv_2_0	inv	Y=fs_det_2 A=fs_det_2_n	18
det_5_n	spare_lane3_0_inv_2_0	inv	Y=fs_det_5_n A=net599	196
det_5	spare_lane3_0_inv_2_1	inv	Y=fs_det_5 A=fs_det_5_n	17
det_29_n	spare_output_1_inv_2_1	inv	Y=fs_det_29_n A=net565	154
det_29	spare_output_1_inv_2_0	inv	Y=fs_det_29 A=fs_det_29_n	17
lane_3_receive	spare_lane5_0_buf_8_0	buf	X=fs_lane_3_hit_near A=fs_lane_3_hit_far	1037
lane_1_receive_n	spare_lane5_0_inv_2_0	inv	Y=fs_lane_1_hit_n A=fs_lane_1_hit_far	207
lane_1_receive	spare_lane5_0_inv_2_1	inv	Y=fs_lane_1_hit_near A=fs_lane_1_hit_n	22
none_0123	spare_lane1_0_nor4_1_1	nor4	Y=fs_none_0123 A=fs_lane_0_hit_far B=fs_lane_1_hit_near C=fs_lane_2_hit_far D=fs_lane_3_hit_near	220
none_4567	spare_lane1_0_nor4_1_0	nor4	Y=fs_none_4567 A=fs_lane_4_hit_far B=fs_lane_5_hit_far C=fs_lane_6_hit_far D=fs_lane_7_hit_far	342
valid_receive	spare_joiner_1_buf_8_0	buf	X=fs_valid A=net6688	672
valid_n	spare_lane1_0_nand2_1_1	nand2	Y=fs_valid_n A=fs_valid B=net10647	382
now	spare_lane1_0_a21oi_1_0	a21oi	Y=fs_now A1=fs_none_0123 A2=fs_none_4567 B1=fs_valid_n	13
hold_n	spare_lane1_0_a21oi_1_1	a21oi	Y=fs_hold_n A1=net10647 A2=u_output/full_last B1=fs_now	352
event	spare_lane1_0_inv_2_0	inv	Y=fs_event A=fs_hold_n	7
wide_symmetric	spare_output_0_mux2_1_1	mux2	X=fs_symmetric_n A0=net1311 A1=net1311 S=net1311	35
word_wide	spare_output_0_sdfrtp_1_1	sdfrtp	Q=u_output/word_wide D=u_output/word_wide SCD=fs_symmetric_n SCE=net155 RESET_B=net10647 CLK=clknet_leaf_22_clk_d_tap3_clock	13
wide_relay	spare_table_1_mux2_1_1	mux2	X=fs_word_wide_near A0=u_output/word_wide A1=u_output/word_wide S=u_output/word_wide	237
wide_drive	spare_table_0_buf_8_0	buf	X=fs_word_wide A=fs_word_wide_near	133
wide_east	spare_output_2_buf_8_0	buf	X=fs_word_wide_east A=fs_word_wide	825
full_last	spare_lane1_0_sdfrtp_1_1	sdfrtp	Q=u_output/full_last D=fs_now SCD=fs_now SCE=fs_spare_lane1_0_hi RESET_B=fs_spare_lane1_0_hi CLK=clknet_leaf_38_clk_d_tap5_clock	8
d_full	spare_lane1_0_sdfrtp_1_0	sdfrtp	Q=u_output/d_full D=fs_event SCD=fs_event SCE=fs_spare_lane1_0_hi RESET_B=fs_spare_lane1_0_hi CLK=clknet_leaf_38_clk_d_tap5_clock	18
full_drive	spare_lane1_0_buf_8_0	buf	X=fs_full_event A=u_output/d_full	3
full_receive	spare_joiner_0_buf_8_0	buf	X=fs_full_status A=fs_full_event	1103
wdata_n	spare_regs_2_inv_2_1	inv	Y=fs_wdata3_n A=u_regs/w_data[3]	35
wdata	spare_regs_2_inv_2_0	inv	Y=fs_wdata3 A=fs_wdata3_n	8
status_clear_n	spare_joiner_0_nand2_1_0	nand2	Y=fs_status_clear_n A=fs_wdata3 B=net4928	130
status_n	spare_joiner_0_a21oi_1_0	a21oi	Y=fs_status_n A1=u_regs/irq_status[3] A2=fs_status_clear_n B1=fs_full_status	9
status_next	spare_joiner_0_nor2_1_0	nor2	Y=fs_status_next A=fs_status_n B=net9394	77
enable_mux	spare_joiner_0_mux2_1_1	mux2	X=fs_enable_mux A0=u_regs/irq_enable[3] A1=fs_wdata3 S=u_regs/_1857_	129
enable_mux_n	spare_joiner_0_inv_2_0	inv	Y=fs_enable_mux_n A=fs_enable_mux	9
enable_next	spare_joiner_0_nor2_1_1	nor2	Y=fs_enable_next A=fs_enable_mux_n B=net9394	85
irq_set_n	spare_joiner_0_nand2_1_1	nand2	Y=fs_irq_set_n A=fs_status_next B=fs_enable_next	14
irq_b2_n	spare_regs_2_nand2_1_1	nand2	Y=fs_irq_b2_n A=u_regs/_1915_ B=fs_irq_set_n	13
irq_b2	spare_regs_2_nand2_1_2	nand2	Y=fs_irq_b2 A=fs_irq_b2_n B=fs_irq_b2_n	10
irq_status_3	spare_joiner_0_sdfrtp_1_0	sdfrtp	Q=u_regs/irq_status[3] D=fs_status_next SCD=fs_status_next SCE=fs_spare_joiner_0_hi RESET_B=fs_spare_joiner_0_hi CLK=clknet_leaf_6_clk_c_tap1_clock	13
irq_enable_3	spare_joiner_0_sdfrtp_1_1	sdfrtp	Q=u_regs/irq_enable[3] D=fs_enable_next SCD=fs_enable_next SCE=fs_spare_joiner_0_hi RESET_B=fs_spare_joiner_0_hi CLK=clknet_leaf_7_clk_c_tap1_clock	18
irq_b2_pin		rewire	u_regs/_3672_ B2=fs_irq_b2	
read_zero_a	spare_joiner_0_nor4_1_0	nor4	Y=fs_read_zero_a A=net8797 B=net327 C=net6551 D=net802	72
read_zero_b	spare_joiner_0_nor4_1_1	nor4	Y=fs_read_zero_b A=net800 B=net798 C=net5839 D=net8189	98
read_select	spare_joiner_0_mux2_1_0	mux2	X=fs_read_select A0=u_regs/irq_status[3] A1=u_regs/irq_enable[3] S=net793	7
read_hit_n	spare_joiner_0_nand4_1_0	nand4	Y=fs_read_hit_n A=fs_read_zero_a B=fs_read_zero_b C=u_regs/_0430_ D=fs_read_select	21
read_take	spare_regs_1_nor2_1_1	nor2	Y=fs_read_take A=fs_read_hit_n B=net4137	125
read_n	spare_regs_1_nor2_1_0	nor2	Y=fs_read_n A=u_regs/_1104_ B=fs_read_take	69
read_next	spare_regs_1_inv_2_1	inv	Y=fs_read_next A=fs_read_n	17
read_d		rewire	u_regs/axi_rdata[3]$_SDFFE_PP0P_ D=fs_read_next	
