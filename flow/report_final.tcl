# Final report

set layout $::env(LAYOUT_DIR)
set reports $layout/reports
file mkdir $reports
set_thread_count $::env(THREAD_COUNT)

# Load both corners with their own parasitics
define_corners slow fast
foreach lib $::env(KIT_LIB_SLOW) { read_liberty -corner slow $lib }
foreach lib $::env(KIT_LIB_FAST) { read_liberty -corner fast $lib }
read_db $layout/6_final.odb
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $layout/6_final_$corner.spef
}

set block [ord::get_db_block]
set clock_port $::env(CLOCK_PORT)
set figures {}
proc figure {name value} {
  upvar figures figures
  append figures [format "%s %s\n" $name $value]
}

# Report setup and hold
foreach corner {slow fast} {
  figure setup_slack_$corner [format %.1f [worst_slack -max -scene $corner]]
  figure setup_tns_$corner [format %.1f [total_negative_slack -max -scene $corner]]
  figure hold_slack_$corner [format %.1f [worst_slack -min -scene $corner]]
  figure hold_tns_$corner [format %.1f [total_negative_slack -min -scene $corner]]
  report_checks -scene $corner -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} > $reports/6_final_setup_$corner.rpt
  report_checks -scene $corner -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} > $reports/6_final_hold_$corner.rpt
}

# Find the register and macro clock pins
# Clock gates are left out, as the port budgets leave them out.
set registers {}
set macros {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[[[$block findInst [get_full_name $cell]] getMaster] isBlock]} {
    lappend macros $pin
  } elseif {1 ni [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} {
    lappend registers $pin
  }
}

proc pin_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] in $scene"
  }
  expr {($early + $late) / 2.0}
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# Report the clock tree at each corner
# Latencies are the middle of the early and the late arrival, so the derates do not count as skew.
figure clock_registers [llength $registers]
figure clock_macros [llength $macros]
foreach corner {slow fast} {
  set times [lmap pin $registers { pin_arrival $pin $corner }]
  set register_mean [mean $times]
  figure clock_insertion_min_$corner [format %.1f [tcl::mathfunc::min {*}$times]]
  figure clock_insertion_mean_$corner [format %.1f $register_mean]
  figure clock_insertion_max_$corner [format %.1f [tcl::mathfunc::max {*}$times]]
  figure clock_skew_$corner [format %.1f [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
  if {[llength $macros]} {
    set leads [lmap pin $macros { expr {$register_mean - [pin_arrival $pin $corner]} }]
    figure macro_lead_min_$corner [format %.1f [tcl::mathfunc::min {*}$leads]]
    figure macro_lead_mean_$corner [format %.1f [mean $leads]]
    figure macro_lead_max_$corner [format %.1f [tcl::mathfunc::max {*}$leads]]
  }
  report_clock_skew -scene $corner > $reports/6_final_clock_$corner.rpt
  report_clock_latency -scene $corner >> $reports/6_final_clock_$corner.rpt
}

# Report utilization and the SLVT share
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
}
figure cells $cells
figure cell_area_um2 [format %.1f [expr {$cell_area / 1e6}]]
figure macro_area_um2 [format %.1f [expr {$macro_area / 1e6}]]
figure core_area_um2 [format %.1f [expr {$core_area / 1e6}]]
figure utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
figure slvt_share_pct [format %.1f [expr {100.0 * $slvt / $cells}]]
report_design_area > $reports/6_final_area.rpt
report_cell_usage >> $reports/6_final_area.rpt

foreach line [split [string trim $figures] \n] { puts "report: $line" }
set file [open $reports/6_final.rpt w]
puts -nonewline $file $figures
close $file
