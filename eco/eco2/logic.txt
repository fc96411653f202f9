# Full-scale status, gate by gate
# One line a gate: name, spare cell type, output pin=net, input pin=net ... A net written as
# Q:INSTANCE is the output of that release register. Nets named fs_* and the four register
# outputs are new. The lane rows repeat for lanes 0 to 7 with LANE replaced. The last word
# names the groups that may give the spare (see scripts/eco_assign.py).

# Lane test on the word on det_data, bits b0 to b7 of each lane (b7 is the sign)
# Each lane's hit and the event leave through the group's buf_8, whose drain area keeps the
# long met3 runs to the next gates within the antenna rule.
lane_LANE_ones3_n   nand4  Y=fs_lane_LANE_ones3_n  A=Q:u_output/det_data[{8*LANE+0}]$_DFFE_PN0P_ B=Q:u_output/det_data[{8*LANE+1}]$_DFFE_PN0P_ C=Q:u_output/det_data[{8*LANE+2}]$_DFFE_PN0P_ D=Q:u_output/det_data[{8*LANE+3}]$_DFFE_PN0P_  @lanes
lane_LANE_ones45_n  nand2  Y=fs_lane_LANE_ones45_n  A=Q:u_output/det_data[{8*LANE+4}]$_DFFE_PN0P_ B=Q:u_output/det_data[{8*LANE+5}]$_DFFE_PN0P_  @lanes
lane_LANE_ones5     nor2   Y=fs_lane_LANE_ones5  A=fs_lane_LANE_ones3_n B=fs_lane_LANE_ones45_n  @lanes
lane_LANE_ones6_n   nand2  Y=fs_lane_LANE_ones6_n  A=fs_lane_LANE_ones5 B=Q:u_output/det_data[{8*LANE+6}]$_DFFE_PN0P_  @lanes
lane_LANE_zeros4    nor4   Y=fs_lane_LANE_zeros4  A=Q:u_output/det_data[{8*LANE+1}]$_DFFE_PN0P_ B=Q:u_output/det_data[{8*LANE+2}]$_DFFE_PN0P_ C=Q:u_output/det_data[{8*LANE+3}]$_DFFE_PN0P_ D=Q:u_output/det_data[{8*LANE+4}]$_DFFE_PN0P_  @lanes
lane_LANE_zeros6    nor2   Y=fs_lane_LANE_zeros6  A=Q:u_output/det_data[{8*LANE+5}]$_DFFE_PN0P_ B=Q:u_output/det_data[{8*LANE+6}]$_DFFE_PN0P_  @lanes
lane_LANE_low_ok    nand2  Y=fs_lane_LANE_low_ok  A=Q:u_output/det_data[{8*LANE+0}]$_DFFE_PN0P_ B=u_output/word_wide  @lanes
lane_LANE_low_n     nand4  Y=fs_lane_LANE_low_n  A=fs_lane_LANE_zeros4 B=fs_lane_LANE_zeros6 C=Q:u_output/det_data[{8*LANE+7}]$_DFFE_PN0P_ D=fs_lane_LANE_low_ok  @lanes
lane_LANE_hit       o21ai  Y=fs_lane_LANE_hit  A1=fs_lane_LANE_ones6_n A2=Q:u_output/det_data[{8*LANE+7}]$_DFFE_PN0P_ B1=fs_lane_LANE_low_n  @lanes
lane_LANE_drive     buf    X=fs_lane_LANE_hit_far  A=fs_lane_LANE_hit  @lanes

# Range of the word and event at the output stage, three dclk flops
# The range flop loads the inverted SYMMETRIC (net1311) through its scan mux whenever a word is
# taken (net155) and holds it otherwise; it resets with det_valid's reset net (net10647).
none_0123           nor4   Y=fs_none_0123  A=fs_lane_0_hit_far B=fs_lane_1_hit_far C=fs_lane_2_hit_far D=fs_lane_3_hit_far  @event
none_4567           nor4   Y=fs_none_4567  A=fs_lane_4_hit_far B=fs_lane_5_hit_far C=fs_lane_6_hit_far D=fs_lane_7_hit_far  @event
valid_n             nand2  Y=fs_valid_n  A=Q:u_output/det_valid$_DFF_PN0_ B=net10647  @event
now                 a21oi  Y=fs_now  A1=fs_none_0123 A2=fs_none_4567 B1=fs_valid_n  @event
hold_n              a21oi  Y=fs_hold_n  A1=net10647 A2=u_output/full_last B1=fs_now  @event
event               inv    Y=fs_event  A=fs_hold_n  @event
word_wide           sdfrtp Q=u_output/word_wide  D=u_output/word_wide SCD=net1311 SCE=net155 RESET_B=net10647 CLK=LEAF:clk_d  @output
full_last           sdfrtp Q=u_output/full_last  D=fs_now SCD=fs_now SCE=HI RESET_B=HI CLK=LEAF:clk_d  @event
d_full              sdfrtp Q=u_output/d_full  D=fs_event SCD=fs_event SCE=HI RESET_B=HI CLK=LEAF:clk_d  @event
full_drive          buf    X=fs_full_event  A=u_output/d_full  @event

# Status bit, enable and interrupt at the register slave
status_clear_n      nand2  Y=fs_status_clear_n  A=u_regs/w_data[3] B=net4928  @regs
status_n            a21oi  Y=fs_status_n  A1=u_regs/irq_status[3] A2=fs_status_clear_n B1=fs_full_event  @regs
status_next         nor2   Y=fs_status_next  A=fs_status_n B=net9394  @regs
enable_mux          mux2   X=fs_enable_mux  A0=u_regs/irq_enable[3] A1=u_regs/w_data[3] S=u_regs/_1857_  @regs
enable_mux_n        inv    Y=fs_enable_mux_n  A=fs_enable_mux  @regs
enable_next         nor2   Y=fs_enable_next  A=fs_enable_mux_n B=net9394  @regs
irq_n               a21oi  Y=fs_irq_n  A1=fs_status_next A2=fs_enable_next B1=u_regs/_1916_  @regs
irq_next            inv    Y=fs_irq_next  A=fs_irq_n  @regs
irq_status_3        sdfrtp Q=u_regs/irq_status[3]  D=fs_status_next SCD=fs_status_next SCE=HI RESET_B=HI CLK=LEAF:clk_c  @regs_flop
irq_enable_3        sdfrtp Q=u_regs/irq_enable[3]  D=fs_enable_next SCD=fs_enable_next SCE=HI RESET_B=HI CLK=LEAF:clk_c  @regs_flop
irq_d               rewire u_regs/irq$_SDFF_PP0_ D=fs_irq_next

# Read-back of bit 3 at IRQ_STATUS (0x010) and IRQ_ENABLE (0x014)
# The address bits are taken from their buffered copies beside the register slave's groups.
read_zero_a         nor4   Y=fs_read_zero_a  A=net8797 B=net327 C=net6551 D=net802  @regs
read_zero_b         nor4   Y=fs_read_zero_b  A=net800 B=net798 C=net5815 D=net8189  @regs
read_select         mux2   X=fs_read_select  A0=u_regs/irq_status[3] A1=u_regs/irq_enable[3] S=net793  @regs
read_hit_n          nand4  Y=fs_read_hit_n  A=fs_read_zero_a B=fs_read_zero_b C=u_regs/_0430_ D=fs_read_select  @regs
read_take           nor2   Y=fs_read_take  A=fs_read_hit_n B=net4137  @regs
read_n              nor2   Y=fs_read_n  A=u_regs/_1104_ B=fs_read_take  @regs
read_next           inv    Y=fs_read_next  A=fs_read_n  @regs
read_d              rewire u_regs/axi_rdata[3]$_SDFFE_PP0P_ D=fs_read_next
