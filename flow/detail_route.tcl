# Detailed route

set layout $::env(LAYOUT_DIR)
set reports $layout/reports
file mkdir $reports
set_thread_count $::env(THREAD_COUNT)

# Load both corners
define_corners slow fast
foreach lib $::env(KIT_LIB_SLOW) { read_liberty -corner slow $lib }
foreach lib $::env(KIT_LIB_FAST) { read_liberty -corner fast $lib }
read_db $layout/5_2_grt.odb
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]
source $::env(KIT_RC)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $::env(DONT_USE_CELLS)

# Free scan_en for the repairs
# The functional mode holds it at 0, which would leave the hold of the scan chains unrepaired.
unset_case_analysis [get_ports scan_en]

# Route
detailed_route -output_drc $reports/5_3_route_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter 64 -verbose 1

# Mend what the router left
set markers [finish_route]
puts "detail_route: $markers markers after the route"

# Repair timing on extracted wires
repair_routed_timing -rounds 3 -hold_margin 8 -extract_args [list -ext_model_file $::env(KIT_RCX)] \
  -route_args [list -bottom_routing_layer M2 -top_routing_layer $::env(MAX_ROUTING_LAYER)]
puts [format "detail_route: setup %.1f ps, hold %.1f ps after repair" [worst_slack -max] [worst_slack -min]]

# Check the result
set faults [check_wiring]
set antennas [check_antennas -report_file $reports/5_3_route_antenna.rpt]
detailed_route -check_only -output_drc $reports/5_3_route_check.rpt
puts "detail_route: $faults wiring faults, $antennas antenna violations"

write_db $layout/5_3_route.odb
