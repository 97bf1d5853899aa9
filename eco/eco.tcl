# Late kit ECO

set eco $::env(ECO_DIR)
set reports $eco/reports
file mkdir $reports
set_thread_count $::env(THREAD_COUNT)

# Load both corners of the late kit
define_corners slow fast
foreach lib $::env(KIT_LIB_SLOW) { read_liberty -corner slow $lib }
foreach lib $::env(KIT_LIB_FAST) { read_liberty -corner fast $lib }
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]
source $::env(KIT_RC)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set signal_layers M2-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $signal_layers -clock M4-$::env(MAX_ROUTING_LAYER)
define_process_corner -ext_model_index 0 $::env(KIT_RCX)

# Note every cell of the signed layout but the fill
proc cell_table {block} {
  set table {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    dict set table [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $table
}

proc net_table {block} {
  set table {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set table [$net getName] [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
  }
  return $table
}

set start_cells [cell_table $block]
set start_nets [net_table $block]
puts "eco: [dict size $start_cells] cells and [dict size $start_nets] nets in the signed layout"

# Extract and time at both corners
# Slack is reported in the functional mode, as sign-off times it.
proc extract_and_time {spef} {
  extract_parasitics -ext_model_file $::env(KIT_RCX)
  write_spef $spef
  foreach corner {slow fast} { read_spef -corner $corner $spef }
}

proc report_slack {label} {
  set_case_analysis 0 [get_ports scan_en]
  set text ""
  foreach corner {slow fast} {
    foreach {check side} {setup max hold min} {
      append text [format "%s_%s_slack_%s %.1f\n" $label $check $corner [worst_slack -$side -scene $corner]]
      append text [format "%s_%s_tns_%s %.1f\n" $label $check $corner [total_negative_slack -$side -scene $corner]]
    }
  }
  foreach line [split [string trim $text] \n] { puts "eco: $line" }
  unset_case_analysis [get_ports scan_en]
  return $text
}

# Find the next stronger drive of a cell's function that the design may use
proc drive_of {drive} {
  if {[string index $drive 0] eq "p"} { return 0.[string range $drive 1 end] }
  string map {p . f ""} $drive
}

proc stronger_cell {master} {
  set name_form {^(.*)x(p?[0-9]+(?:p[0-9]+)?f?)_ASAP7_75t_(.*)$}
  if {![regexp $name_form $master -> function drive vt]} { return "" }
  set best ""
  foreach cell [get_lib_cells */${function}x*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    if {![regexp $name_form $name -> other other_drive other_vt] || $other ne $function || $other_vt ne $vt} continue
    if {[drive_of $other_drive] <= [drive_of $drive]} continue
    if {[lsearch -exact [lmap pattern $::env(DONT_USE_CELLS) { string match $pattern $name }] 1] >= 0} continue
    if {$best eq "" || [drive_of $other_drive] < [drive_of $best_drive]} {
      set best $name
      set best_drive $other_drive
    }
  }
  return $best
}

# Swap the banned cells
# The release bans the one-third drive of every function, the half adder and the inverting majority.
set banned_form {^([A-Za-z0-9]+xp33|HA[A-Za-z0-9]*|MAJI[A-Za-z0-9]*)_ASAP7_75t_}
set banned [lsearch -all -inline -regexp [lmap {name cell} $start_cells { lindex $cell 0 }] $banned_form]
puts "eco: [llength $banned] banned instances in the signed layout"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp $banned_form $master]} continue
  set cell [stronger_cell $master]
  if {$cell eq ""} { error "no allowed cell of the function of $master for [$inst getName]" }
  replace_cell [$inst getName] $cell
  puts "eco: [$inst getName] $master -> $cell"
}

# Time the signed layout at the new capacitance
extract_and_time $eco/7_eco_start.spef
set figures [report_slack before]
report_checks -scene slow -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} > $reports/7_eco_start_setup_slow.rpt
report_checks -scene fast -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} > $reports/7_eco_start_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_eco_start_electrical.rpt

# Repair on the extracted wires at both corners
# Cells stay where they stand, so that only new and resized cells are placed and only their nets are
# routed again. The scan enable is free, as in the flow, so that the chains get hold repair too.
# Hold repair pads only the ends under the margin. By default it also pads every end near it, which
# put 922 buffers into a layout whose hold was met.
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10 -skip_cell_moves -skip_placing_again
repair_timing -hold -hold_margin 8 -hold_missed_only -max_buffer_percent 40 -skip_cell_moves -skip_placing_again

# Hold repair against crosstalk
# The timer grounds each coupling capacitance at its value. A neighbour that switches with a net can take
# its coupling away, and one that switches against it can double it, so the extraction is read again
# with the coupling times 0 for early timing (the data path and launch clock of a hold check) and times
# 2 for late timing (its capture clock). The hold ends that miss under this bound, whatever the
# neighbours' timing, are padded to XTALK_HOLD_MARGIN, which leaves room for the new cells' own wires.
proc read_bound {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner -max -coupling_reduction_factor 2 $spef
    read_spef -corner $corner -min -coupling_reduction_factor 0 $spef
  }
}
read_bound $eco/7_eco_start.spef
append figures [report_slack bound_before]
repair_timing -hold -hold_margin $::env(XTALK_HOLD_MARGIN) -hold_missed_only -max_buffer_percent 40 \
  -skip_cell_moves -skip_placing_again

# Place the new and resized cells around the locked rest
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $start_cells $name]} continue
  if {[lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
puts "eco: [llength $held] unchanged cells locked for placement"
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement

# Count the changed cells
set end_cells [cell_table $block]
set resized {}
set moved {}
set added {}
foreach {name cell} $end_cells {
  if {![dict exists $start_cells $name]} {
    lappend added $name
  } elseif {[lindex [dict get $start_cells $name] 0] ne [lindex $cell 0]} {
    lappend resized $name
  } elseif {[dict get $start_cells $name] ne $cell} {
    lappend moved $name
  }
}
set removed [lmap name [dict keys $start_cells] { if {[dict exists $end_cells $name]} continue; set name }]
puts "eco: [llength $resized] cells resized, [llength $added] added, [llength $removed] removed, [llength $moved] moved"

# Take the wires off every net whose pins changed or moved
set changed [concat $resized $added $moved]
set end_nets [net_table $block]
set touched {}
foreach {name pins} $end_nets {
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne $pins} { dict set touched $name 1 }
}
foreach name $changed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
  }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets to route again"

# Route the touched nets
global_route -end_incremental -congestion_report_file $reports/7_eco_congestion.rpt
detailed_route -output_drc $reports/7_eco_route_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_end_iter 64 -verbose 1

# Fill the rows and connect the supplies
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} { lappend fillers [$master getName] }
  }
}
filler_placement $fillers
check_placement
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Check the routing with the fill in place
detailed_route -check_only -output_drc $reports/7_eco_drc.rpt
set file [open $reports/7_eco_drc.rpt]
set markers [regexp -all {violation type} [read $file]]
close $file
set antennas [check_antennas -report_file $reports/7_eco_antenna.rpt]
puts "eco: $markers router markers with the fill in place, $antennas antenna violations"
if {$markers > 0} { error "the ECO breaks the routing rules: see $reports/7_eco_drc.rpt" }

# Write the layout
write_db $eco/7_eco.odb
write_def $eco/7_eco.def
write_verilog -remove_cells $fillers $eco/7_eco.v
write_verilog -include_pwr_gnd $eco/7_eco_pg.v

# Extract and time the result
# The late kit has one set of RC rules, so both corners read the same extraction.
extract_and_time $eco/7_eco_slow.spef
file copy -force $eco/7_eco_slow.spef $eco/7_eco_fast.spef
append figures [report_slack after]
report_checks -scene slow -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} > $reports/7_eco_setup_slow.rpt
report_checks -scene fast -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} > $reports/7_eco_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_eco_electrical.rpt
read_bound $eco/7_eco_slow.spef
append figures [report_slack bound_after]
report_checks -scene fast -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} > $reports/7_eco_bound_hold_fast.rpt

# Report the changes
set counts "banned_before [llength $banned]\n"
append counts "banned_after [llength [lsearch -all -regexp [lmap {name cell} $end_cells { lindex $cell 0 }] $banned_form]]\n"
append counts "cells_resized [llength $resized]\ncells_added [llength $added]\ncells_removed [llength $removed]\n"
append counts "cells_moved [llength $moved]\nnets_routed_again [dict size $touched]\n"
append counts "router_markers $markers\nantenna_violations $antennas\n"
foreach line [split [string trim $counts] \n] { puts "eco: $line" }
append figures $counts
set file [open $reports/7_eco.rpt w]
puts -nonewline $file $figures
close $file
set file [open $reports/7_eco_changes.rpt w]
foreach {kind names} [list resized $resized added $added removed $removed moved $moved] {
  foreach name $names {
    set before [expr {[dict exists $start_cells $name] ? [lindex [dict get $start_cells $name] 0] : "-"}]
    set after [expr {[dict exists $end_cells $name] ? [lindex [dict get $end_cells $name] 0] : "-"}]
    puts $file "$kind $name $before $after"
  }
}
close $file
