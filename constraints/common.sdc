# Batiste-FST design rules and derates

# Design rules
# The SRAM address and mask pins ask for 0.04 ns, which no cell can drive.
# They are held to this limit instead, the same 1.5 ns that the kit sets on
# cell outputs, so the limit costs no repair elsewhere.
set_max_transition 1.5 [current_design]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are scaled from a typical model, so their delays get a wider margin
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# Port drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]
