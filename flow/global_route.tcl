# Global route

set layout $::env(LAYOUT_DIR)
set reports $layout/reports
file mkdir $reports
set_thread_count $::env(THREAD_COUNT)

# Load both corners
define_corners slow fast
foreach lib $::env(KIT_LIB_SLOW) { read_liberty -corner slow $lib }
foreach lib $::env(KIT_LIB_FAST) { read_liberty -corner fast $lib }
read_db $layout/5_1_cts.odb
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]
source $::env(KIT_RC)
set_dont_use $::env(DONT_USE_CELLS)

# Free scan_en for the repairs
# The functional mode holds it at 0, which would leave the hold of the scan chains unrepaired.
unset_case_analysis [get_ports scan_en]

# Give M8 and M9 a resistance
# The kit leaves both at zero, which stops any analysis that reaches the supply mesh there.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Keep signals on M2 to M7
# M1 holds the cells' own pins and rails, and M8 and M9 carry only the supply mesh that the top feeds.
set signal_layers M2-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $signal_layers -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $signal_layers 0.25

# Route and report congestion
global_route -congestion_report_file $reports/5_2_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair timing on the routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5 -max_buffer_percent 40
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_2_grt_congestion_repair.rpt
estimate_parasitics -global_routing
check_placement

# Check antennas and repair them where the kit has a diode
set antennas [check_antennas -report_file $reports/5_2_grt_antenna.rpt]
set diodes {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_ANTENNACELL"} { lappend diodes [$master getName] }
  }
}
puts "global_route: $antennas antenna violations, diode cells: [llength $diodes]"
if {$antennas > 0} {
  if {![llength $diodes]} { error "antenna violations and no diode cell to repair them" }
  repair_antennas [lindex $diodes 0] -ratio_margin 10
  check_antennas -report_file $reports/5_2_grt_antenna_repaired.rpt
}

# Report
puts [format "global_route: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
report_design_area

write_db $layout/5_2_grt.odb
