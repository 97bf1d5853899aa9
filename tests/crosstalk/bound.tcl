# Timing with the coupling capacitance scaled on each side of the check
#
# The timer grounds every coupling capacitance at its value, as the flow's report and sign-off do. A
# neighbour that switches against a net can make its coupling count up to twice, and one that switches
# with it down to none. This session reads the parasitics of each corner twice: for late timing (the
# data and launch clock of a setup check, the capture clock of a hold check) with the coupling times
# LATE_FACTOR, and for early timing (the capture clock of a setup check, the data and launch clock of a
# hold check) with the coupling times EARLY_FACTOR. With 2 and 0 every net sees its worst neighbours
# at once, whatever their timing windows, which bounds the delay that crosstalk can add or take away.
#
# Inputs from the environment: LAYOUT_DIR (6_final.odb and 6_final_{slow,fast}.spef), KIT_LIB_SLOW,
# KIT_LIB_FAST, DESIGN_SDC, XTALK_MODE (func or shift), LATE_FACTOR, EARLY_FACTOR, XTALK_FIGURES (the
# figure file) and XTALK_REPORTS (the folder of path reports).

set layout $::env(LAYOUT_DIR)
set reports $::env(XTALK_REPORTS)
file mkdir $reports
set_thread_count $::env(THREAD_COUNT)
set late $::env(LATE_FACTOR)
set early $::env(EARLY_FACTOR)

define_corners slow fast
foreach lib $::env(KIT_LIB_SLOW) { read_liberty -corner slow $lib }
foreach lib $::env(KIT_LIB_FAST) { read_liberty -corner fast $lib }
read_db $layout/6_final.odb
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(XTALK_MODE)
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner -max -coupling_reduction_factor $late $layout/6_final_$corner.spef
  read_spef -corner $corner -min -coupling_reduction_factor $early $layout/6_final_$corner.spef
}

set figures [open $::env(XTALK_FIGURES) w]
puts $figures "mode $::env(XTALK_MODE)"
puts $figures "late_factor $late"
puts $figures "early_factor $early"

# Worst slacks and path reports at each corner
foreach corner {slow fast} {
  puts $figures [format "setup_slack_%s %.1f" $corner [worst_slack -max -scene $corner]]
  puts $figures [format "setup_tns_%s %.1f" $corner [total_negative_slack -max -scene $corner]]
  puts $figures [format "hold_slack_%s %.1f" $corner [worst_slack -min -scene $corner]]
  puts $figures [format "hold_tns_%s %.1f" $corner [total_negative_slack -min -scene $corner]]
  report_checks -scene $corner -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap} > $reports/setup_$corner.rpt
  report_checks -scene $corner -path_delay min -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap} > $reports/hold_$corner.rpt
  foreach {check side} {setup max hold min} {
    report_checks -scene $corner -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max 0 -format end > $reports/${check}_ends_$corner.rpt
    set file [open $reports/${check}_ends_$corner.rpt]
    puts $figures [format "%s_ends_below_zero_%s %d" $check $corner [regexp -all {VIOLATED} [read $file]]]
    close $file
  }
}

close $figures
puts "crosstalk: figures in $::env(XTALK_FIGURES)"
