# Flat netlist

# Read the kit and the SRAM views
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(SRAM_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_ss_100C_1v60.lib

# Link the synthesized netlist as the layout flow does, so that instance names match the layout
read_verilog $::env(NETLIST)
link_design batiste_fst
write_verilog $::env(FLAT_NETLIST)
puts "flat_netlist: [llength [[ord::get_db_block] getInsts]] instances in $::env(FLAT_NETLIST)"
