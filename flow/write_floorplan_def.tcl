# Floorplan DEF

read_db $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(OUTPUT_DEF)
puts "write_floorplan_def: wrote $::env(OUTPUT_DEF)"
