# Power grid

# Connect supplies
add_global_connection -net vccd1 -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net vccd1 -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net vccd1 -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net vssd1 -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net vssd1 -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net vssd1 -inst_pattern .* -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power vccd1 -ground vssd1

# Build the core grid
# The met4 straps run out to the die edge, and their ends on the north and south edges are the
# supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins met4
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57 -extend_to_boundary
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Cover the macro row
# The core's met5 straps run on over the SRAMs, whose rings have met4 sides. The macro grid only
# drops vias from those straps onto the rings, because straps of its own would end at the macro
# halo and leave each SRAM cut off from the core grid.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells sky130_sram_2kbyte_1rw1r_32x512_8 -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
