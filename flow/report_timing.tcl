# Placement report

set out $::env(LAYOUT_DIR)
foreach lib $::env(KIT_LIB_SLOW) {
  read_liberty $lib
}
read_db $out/4_dpl.odb
read_sdc $::env(DESIGN_SDC)
source $::env(KIT_RC)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# Time the slow corner on placement estimates, with the derates of the SDC
estimate_parasitics -placement
puts [format "report: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps before the clock tree" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}]]

# Name the unit of a path end by the first level of its instance
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return port
  }
  set first [lindex [split [string range $name 0 [string last / $name]-1] .] 0]
  expr {[string match u_* $first] || [string match g_* $first] ? $first : "top"}
}

# List the worst paths with the units at their ends
puts "report: worst 20 setup paths (ps)"
puts [format "  %4s %8s  %-12s %-12s %s" rank slack from to "start -> end"]
set rank 0
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  incr rank
  set start [$path startpoint]
  set end [$path endpoint]
  puts [format "  %4d %8.1f  %-12s %-12s %s -> %s" $rank [expr {[$path slack] * 1e12}] \
    [unit_of $start] [unit_of $end] [get_full_name $start] [get_full_name $end]]
}

# Count areas, cells and the SLVT share
set cell_area 0.0
set macro_area 0.0
set cells 0
set fast_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr fast_cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "report: cells %d, of them SLVT %.1f%%" $cells [expr {100.0 * $fast_cells / $cells}]]
puts [format "report: cell area %.1f um2, macro area %.1f um2, core %.1f um2, utilization %.1f%%" \
  $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
report_design_area

# Estimate routing overflow on a copy of the design
check_routability -allow_congestion -report_file $out/4_dpl_congestion.rpt
