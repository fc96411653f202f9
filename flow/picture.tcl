# Placed layout picture

read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_def $::env(PLACED_DEF)

# Show cells, macros and pins without the power grid
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/names" visible false
save_image -width 2400 $::env(IMAGE)
if {![file exists $::env(IMAGE)]} {
  error "no image written"
}
puts "picture: wrote $::env(IMAGE)"
