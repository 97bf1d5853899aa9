# DMVR synthesis

set top $::env(DESIGN_TOP)
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir
set_thread_count $::env(THREAD_COUNT)

# Read the slow corner, LVT first and macros last
puts "synth: reading libraries"
read_liberty {*}$::env(KIT_LIB_SLOW)
read_lef -tech $::env(KIT_TECH_LEF)
read_lef -library {*}$::env(KIT_CELL_LEF) {*}$::env(KIT_MACRO_LEF)
flow_source $::env(KIT_RC)

# Bar scan flops, clock gates and flops without a scan twin
set_dont_use $::env(DONT_USE_CELLS)

# Keep every register of the RTL as written, so that sign-off can pair them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the RTL
puts "synth: reading [llength $::env(RTL_FILES)] files, top $top"
read_rtl -top $top {*}$::env(RTL_FILES)
link_design

# Read the functional constraints
set ::env(SIGNOFF_MODE) func
read_sdc -read_dir /opt/signoff $::env(DESIGN_SDC)

# Keep the instantiated clock gates, also those that are always open
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}
puts "synth: [llength $clock_gates] clock gates kept"

# Build
puts "synth: building"
synthesize -stages $out_dir/stages

# Report
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 50 -group_path_count 50 > $out_dir/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.txt

# Write the netlist
write_netlist $out_dir/$top.v
puts "synth: wrote $out_dir/$top.v"
