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

# Read the RTL, keeping the units apart in name only, so that cells can be counted by unit
puts "synth: reading [llength $::env(RTL_FILES)] files, top $top"
set_keep_hierarchy -all -across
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

# Aim at 95% of the period. Synthesis times without the 5% derate of sign-off, and the frozen design
# must keep about 25 ps for the late kit's wire capacitance.
set_layout_estimate -figures {aim 0.95}

# Build
puts "synth: building"
synthesize -stages $out_dir/stages

# Report
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 50 -group_path_count 50 > $out_dir/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.txt

# Write the netlist flat, with the unit path in every cell name
write_netlist -flat -paths $out_dir/$top.v
puts "synth: wrote $out_dir/$top.v"

# Name the unit of an instance, or top
proc unit_of {name} {
  if {[regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> unit]} {
    return $unit
  }
  return top
}

# Count cells, area and SLVT cells by unit
array set count {}
array set area {}
foreach cell [get_cells *] {
  set unit [unit_of [get_full_name $cell]]
  set kind [expr {[get_property $cell is_macro] ? "macro" : "cell"}]
  if {[string match *_SL [get_property $cell ref_name]]} {
    set kind slvt,$kind
  }
  foreach key [list $unit,$kind total,$kind] {
    if {![info exists count($key)]} {
      set count($key) 0
      set area($key) 0.0
    }
    incr count($key)
    set area($key) [expr {$area($key) + [get_property $cell area]}]
  }
}
proc figure {table key} {
  upvar #0 $table values
  expr {[info exists values($key)] ? $values($key) : 0}
}
set units [lsort -unique [lmap key [array names count] {lindex [split $key ,] 0}]]
set units [concat [lsearch -all -inline -not $units total] total]
set report [open $out_dir/units.txt w]
puts $report [format "%-14s %8s %10s %6s %7s %10s" unit cells area_um2 slvt macros macro_um2]
foreach unit $units {
  set cells [expr {[figure count $unit,cell] + [figure count $unit,slvt,cell]}]
  set cell_area [expr {[figure area $unit,cell] + [figure area $unit,slvt,cell]}]
  puts $report [format "%-14s %8d %10.1f %6d %7d %10.1f" $unit $cells $cell_area [figure count $unit,slvt,cell] \
    [figure count $unit,macro] [figure area $unit,macro]]
}
set slvt_share [expr {$cells ? double([figure count total,slvt,cell]) / $cells : 0.0}]
puts $report [format "SLVT share %.1f%%" [expr {100 * $slvt_share}]]
close $report
puts [format "synth: %d cells, %.1f um2 of cells, %.1f um2 of macros, SLVT %.1f%%" $cells $cell_area \
  [figure area total,macro] [expr {100 * $slvt_share}]]
if {$slvt_share > $::env(SLVT_MAX_SHARE)} {
  flow_warning [format "SLVT share %.1f%% is above %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $::env(SLVT_MAX_SHARE)}]]
}

# Report the worst endpoint of each unit
set worst {}
set failing {}
set negative {}
set endpoints [concat [all_registers -data_pins] [all_outputs]]
foreach cell [get_cells *] {
  if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {![get_property $pin is_clock]} {
        lappend endpoints $pin
      }
    }
  }
}
foreach pin $endpoints {
  set slack [get_property $pin slack_max]
  set unit [unit_of [get_full_name $pin]]
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $slack $pin]
  }
  if {$slack < 0} {
    dict incr failing $unit
    dict set negative $unit [expr {[dict exists $negative $unit] ? [dict get $negative $unit] + $slack : $slack}]
  }
}
set report [open $out_dir/unit_paths.txt w]
close $report
foreach unit [lsort [dict keys $worst]] {
  lassign [dict get $worst $unit] slack pin
  set below [expr {[dict exists $failing $unit] ? [dict get $failing $unit] : 0}]
  set total [expr {$below ? [dict get $negative $unit] : 0.0}]
  puts [format "synth: %-14s worst slack %7.1f ps, %5d endpoints below 0, total %9.1f ps, at %s" \
    $unit $slack $below $total [get_full_name $pin]]
  report_checks -to $pin >> $out_dir/unit_paths.txt
}
