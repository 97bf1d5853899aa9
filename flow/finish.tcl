# Finish

set layout $::env(LAYOUT_DIR)
set reports $layout/reports
file mkdir $reports
set_thread_count $::env(THREAD_COUNT)

# Load both corners
define_corners slow fast
foreach lib $::env(KIT_LIB_SLOW) { read_liberty -corner slow $lib }
foreach lib $::env(KIT_LIB_FAST) { read_liberty -corner fast $lib }
read_db $layout/5_3_route.odb
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]
source $::env(KIT_RC)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Fill the rows
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} { lappend fillers [$master getName] }
  }
}
puts "finish: [llength $fillers] filler masters"
filler_placement $fillers
check_placement

# Connect the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Check the routing again with the fill in place
# Decaps carry metal of their own, which the router has not seen.
detailed_route -check_only -output_drc $reports/6_final_drc.rpt
set file [open $reports/6_final_drc.rpt]
set markers [regexp -all {violation type} [read $file]]
close $file
puts "finish: $markers router markers with the fill in place"
if {$markers > 0} { error "fill breaks the routing rules: see $reports/6_final_drc.rpt" }

# Write the layout before extraction, which drops the router's patches
write_db $layout/6_final.odb
write_def $layout/6_final.def
write_verilog -remove_cells $fillers $layout/6_final.v
write_verilog -include_pwr_gnd $layout/6_final_pg.v

# Extract for the reports
# The kit has one set of RC rules, so both corners read the same extraction.
define_process_corner -ext_model_index 0 $::env(KIT_RCX)
extract_parasitics -ext_model_file $::env(KIT_RCX)
foreach corner {slow fast} {
  write_spef $layout/6_final_$corner.spef
}
