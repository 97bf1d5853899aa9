# Detailed placement

set out $::env(LAYOUT_DIR)
foreach lib $::env(KIT_LIB_SLOW) {
  read_liberty $lib
}
read_db $out/3_gpl.odb
read_sdc $::env(DESIGN_SDC)
source $::env(KIT_RC)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Buffer every switching port, so that no port meets logic directly
buffer_ports -inputs -outputs

# Repair slew and load, scan_en included, which is held by case analysis in the functional mode
estimate_parasitics -placement
repair_design -case_ports

# Legalize
detailed_placement
improve_placement
check_placement

# Save the legal placement
write_db $out/4_dpl.odb
write_def $out/4_dpl.def
