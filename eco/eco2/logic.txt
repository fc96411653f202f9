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
lane_LANE_low_ok    nand2  Y=fs_lane_LANE_low_ok  A=Q:u_output/det_data[{8*LANE+0}]$_DFFE_PN0P_ B=fs_word_wide  @lanes
lane_LANE_low_n     nand4  Y=fs_lane_LANE_low_n  A=fs_lane_LANE_zeros4 B=fs_lane_LANE_zeros6 C=Q:u_output/det_data[{8*LANE+7}]$_DFFE_PN0P_ D=fs_lane_LANE_low_ok  @lanes
lane_LANE_hit       o21ai  Y=fs_lane_LANE_hit  A1=fs_lane_LANE_ones6_n A2=Q:u_output/det_data[{8*LANE+7}]$_DFFE_PN0P_ B1=fs_lane_LANE_low_n  @lanes
lane_LANE_drive     buf    X=fs_lane_LANE_hit_far  A=fs_lane_LANE_hit  @lanes

# Relays of the two sdfrtp_2 output registers whose lanes stand about 500 um away, and of the two
# sdfrtp_4 registers of lane 0 whose loads broke the slew and capacitance limits with the lane
# 680 um away: an inverter pair near the register drives the lane's branch, and the lane gates
# read the pair's output.
det_18_n            inv    Y=fs_det_18_n  A=Q:u_output/det_data[18]$_DFFE_PN0P_  @relay18
det_18              inv    Y=fs_det_18  A=fs_det_18_n  @relay18
alias Q:u_output/det_data[18]$_DFFE_PN0P_=fs_det_18
det_2_n             inv    Y=fs_det_2_n  A=Q:u_output/det_data[2]$_DFFE_PN0P_  @relay0
det_2               inv    Y=fs_det_2  A=fs_det_2_n  @relay0
alias Q:u_output/det_data[2]$_DFFE_PN0P_=fs_det_2
det_5_n             inv    Y=fs_det_5_n  A=Q:u_output/det_data[5]$_DFFE_PN0P_  @relay0
det_5               inv    Y=fs_det_5  A=fs_det_5_n  @relay0
alias Q:u_output/det_data[5]$_DFFE_PN0P_=fs_det_5
det_29_n            inv    Y=fs_det_29_n  A=Q:u_output/det_data[29]$_DFFE_PN0P_  @relay29
det_29              inv    Y=fs_det_29  A=fs_det_29_n  @relay29
alias Q:u_output/det_data[29]$_DFFE_PN0P_=fs_det_29

# Range of the word and event at the output stage, three dclk flops
# The range flop loads the inverted SYMMETRIC (net1311) through its scan mux whenever a word is
# taken (net155) and holds it otherwise; it resets with det_valid's reset net (net10647). The
# inverted SYMMETRIC reaches the scan input through a 2-input mux used as a buffer, whose three
# input gates keep the net's new branch within the antenna rule (the scan input alone did not). The
# flop's output reaches the eight lanes through a 2-input mux in spare_table_1, all three inputs on the
# flop's output so that it passes the value on (108 fF at ss), and the buf_8 of spare_table_0;
# the flop's drive 1 carries 115 fF at ss, and the buf_8 of spare_table_1 left a short at its
# output in two trial routes. The three lanes at the east end (0, 1 and 2) take it through a
# second buf_8 in spare_output_2, since one buf_8 gave them slews up to 1.56 ns at ss.
# Lane 3's hit net crosses the block from spare_setup_0 and ends on a buf_8, whose input gate area
# keeps it within the antenna rule; lane 1's ends on an inverter pair for the same reason.
# det_valid is taken from net6688, its copy after two inverters that drives the det_valid port
# buffer: the flop's own output carries 115 fF and feeds the joiner's queue logic. The copy ends on
# a buf_8 beside the event logic, for the antenna rule.
lane_3_receive      buf    X=fs_lane_3_hit_near  A=fs_lane_3_hit_far  @receive3
lane_1_receive_n    inv    Y=fs_lane_1_hit_n  A=fs_lane_1_hit_far  @receive3
lane_1_receive      inv    Y=fs_lane_1_hit_near  A=fs_lane_1_hit_n  @receive3
none_0123           nor4   Y=fs_none_0123  A=fs_lane_0_hit_far B=fs_lane_1_hit_near C=fs_lane_2_hit_far D=fs_lane_3_hit_near  @event
none_4567           nor4   Y=fs_none_4567  A=fs_lane_4_hit_far B=fs_lane_5_hit_far C=fs_lane_6_hit_far D=fs_lane_7_hit_far  @event
valid_receive       buf    X=fs_valid  A=net6688  @receive_valid
valid_n             nand2  Y=fs_valid_n  A=fs_valid B=net10647  @event
now                 a21oi  Y=fs_now  A1=fs_none_0123 A2=fs_none_4567 B1=fs_valid_n  @event
hold_n              a21oi  Y=fs_hold_n  A1=net10647 A2=u_output/full_last B1=fs_now  @event
event               inv    Y=fs_event  A=fs_hold_n  @event
wide_symmetric      mux2   X=fs_symmetric_n  A0=net1311 A1=net1311 S=net1311  @output
word_wide           sdfrtp Q=u_output/word_wide  D=u_output/word_wide SCD=fs_symmetric_n SCE=net155 RESET_B=net10647 CLK=LEAF:clk_d  @output
wide_relay          mux2   X=fs_word_wide_near  A0=u_output/word_wide A1=u_output/word_wide S=u_output/word_wide  @wide_relay
wide_drive          buf    X=fs_word_wide  A=fs_word_wide_near  @wide
wide_east           buf    X=fs_word_wide_east  A=fs_word_wide  @wide_east
alias fs_word_wide=fs_word_wide_east lanes=0,1,2
full_last           sdfrtp Q=u_output/full_last  D=fs_now SCD=fs_now SCE=HI RESET_B=HI CLK=LEAF:clk_d  @event
d_full              sdfrtp Q=u_output/d_full  D=fs_event SCD=fs_event SCE=HI RESET_B=HI CLK=LEAF:clk_d  @event
full_drive          buf    X=fs_full_event  A=u_output/d_full  @event

# Status bit, enable and interrupt at the register slave
# The event arrives on a buf_8, whose input gate area keeps the long event net within the antenna
# rule. w_data[3] (drive 1) reaches its two gates through an inverter pair beside it, and the old
# irq D (u_regs/_3672_, an o2bb2ai_1 that carries 44 fF at ss) keeps its short net to the irq
# flop. Its input B2 takes _1915_ AND NOT (bit 3 set and enabled) in place of _1915_: the gate
# gives (A1_N AND A2_N) OR NOT (B1 OR B2), so the new term joins the OR of the enabled bits under
# the same reset (B1). _1915_ comes from an o22a_1, which carries 100 fF at ss.
full_receive        buf    X=fs_full_status  A=fs_full_event  @receive
wdata_n             inv    Y=fs_wdata3_n  A=u_regs/w_data[3]  @regs2
wdata               inv    Y=fs_wdata3  A=fs_wdata3_n  @regs2
status_clear_n      nand2  Y=fs_status_clear_n  A=fs_wdata3 B=net4928  @regs_west
status_n            a21oi  Y=fs_status_n  A1=u_regs/irq_status[3] A2=fs_status_clear_n B1=fs_full_status  @regs
status_next         nor2   Y=fs_status_next  A=fs_status_n B=net9394  @regs
enable_mux          mux2   X=fs_enable_mux  A0=u_regs/irq_enable[3] A1=fs_wdata3 S=u_regs/_1857_  @regs
enable_mux_n        inv    Y=fs_enable_mux_n  A=fs_enable_mux  @regs
enable_next         nor2   Y=fs_enable_next  A=fs_enable_mux_n B=net9394  @regs
irq_set_n           nand2  Y=fs_irq_set_n  A=fs_status_next B=fs_enable_next  @regs
irq_b2_n            nand2  Y=fs_irq_b2_n  A=u_regs/_1915_ B=fs_irq_set_n  @regs2
irq_b2              nand2  Y=fs_irq_b2  A=fs_irq_b2_n B=fs_irq_b2_n  @regs2
irq_status_3        sdfrtp Q=u_regs/irq_status[3]  D=fs_status_next SCD=fs_status_next SCE=HI RESET_B=HI CLK=LEAF:clk_c  @regs_flop
irq_enable_3        sdfrtp Q=u_regs/irq_enable[3]  D=fs_enable_next SCD=fs_enable_next SCE=HI RESET_B=HI CLK=LEAF:clk_c  @regs_flop
irq_b2_pin          rewire u_regs/_3672_ B2=fs_irq_b2

# Read-back of bit 3 at IRQ_STATUS (0x010) and IRQ_ENABLE (0x014)
# The address bits are taken from their buffered copies beside the register slave's groups. The
# two 4-input NORs (20 fF at ss) stand in one group with the NAND that they drive.
read_zero_a         nor4   Y=fs_read_zero_a  A=net8797 B=net327 C=net6551 D=net802  @readback
read_zero_b         nor4   Y=fs_read_zero_b  A=net800 B=net798 C=net5839 D=net8189  @readback
read_select         mux2   X=fs_read_select  A0=u_regs/irq_status[3] A1=u_regs/irq_enable[3] S=net793  @regs
read_hit_n          nand4  Y=fs_read_hit_n  A=fs_read_zero_a B=fs_read_zero_b C=u_regs/_0430_ D=fs_read_select  @readback
read_take           nor2   Y=fs_read_take  A=fs_read_hit_n B=net4137  @regs
read_n              nor2   Y=fs_read_n  A=u_regs/_1104_ B=fs_read_take  @regs
read_next           inv    Y=fs_read_next  A=fs_read_n  @regs
read_d              rewire u_regs/axi_rdata[3]$_SDFFE_PP0P_ D=fs_read_next
