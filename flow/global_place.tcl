# Global placement

set out $::env(LAYOUT_DIR)
foreach lib $::env(KIT_LIB_SLOW) {
  read_liberty $lib
}
read_db $out/3_1_scan.odb
read_sdc $::env(DESIGN_SDC)
source $::env(KIT_RC)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Place for timing and room for wires
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# Report the estimate after placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

# Save the placement
write_db $out/3_2_place.odb
write_def $out/3_2_place.def
