# Hand-off views

set layout $::env(LAYOUT_DIR)
set views $layout/views
file mkdir $views
set view $::env(VIEW_CORNER)
set top $::env(DESIGN_TOP)

# Load one corner alone, or none for the abstract
# With several corners loaded, every view would get the slow corner's clock-to-output.
if {$view ne "lef"} {
  set libraries [dict get {slow KIT_LIB_SLOW fast KIT_LIB_FAST typical KIT_LIB_TYPICAL} $view]
  foreach lib $::env($libraries) { read_liberty $lib }
}
read_db $layout/6_final.odb

# Write the abstract
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
  exit
}

# Copy the constraints without the driving cells
# A driving cell on the clock port would go into every arc of the model.
set file [open $::env(DESIGN_SDC)]
set text [string map [list "\\\n" " "] [read $file]]
close $file
set kept [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\M}]
set sdc $views/${top}_$view.sdc
set file [open $sdc w]
puts $file [join $kept \n]
close $file

# Time the routed block
# The kit has one set of RC rules, so every corner reads the same extraction.
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $layout/6_final_slow.spef
write_timing_model -library_name ${top}_$view -cell_name $top $views/${top}_$view.lib
