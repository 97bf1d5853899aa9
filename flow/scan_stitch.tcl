# Scan chains

set out $::env(LAYOUT_DIR)
read_db $out/3_2_place.odb
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# Collect the scan flops with their centres
set flops {}
foreach inst [$block getInsts] {
  if {![string match $::env(SCAN_FLOP_TO) [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set count [llength $flops]
if {$count < $chains} {
  error "scan_stitch: $count scan flops for $chains chains"
}

# Cut the die into one band a chain, south to north, with equal flop counts. Each chain runs east
# through the lower half of its band and back west through the upper half, so that both of its ends
# lie near the scan pins on the west edge.
set by_height [lsort -integer -index 2 $flops]
set bands {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$count / $chains + ($chain < $count % $chains)}]
  set band [lrange $by_height $start [expr {$start + $length - 1}]]
  incr start $length
  set half [expr {$length / 2}]
  set outward [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set inward [lsort -integer -decreasing -index 1 [lrange $band $half end]]
  lappend bands [lmap flop [concat $outward $inward] { lindex $flop 0 }]
}

# Remove a net that nothing reads any more, with the cells that only drove it
proc remove_unread {net} {
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} return
  }
  if {[llength [$net getBTerms]]} return
  set drivers [lmap term [$net getITerms] { $term getInst }]
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    set busy 0
    foreach term [$inst getITerms] {
      if {[$term getNet] eq "NULL"} continue
      if {[$term isInputSignal]} {
        lappend inputs [$term getNet]
      } elseif {[$term isOutputSignal]} {
        set busy 1
      }
    }
    if {$busy} continue
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unread $input
    }
  }
}

# Find or make the net on a flop's output
proc output_net {inst} {
  global block
  set term [$inst findITerm QN]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName].scan_out"]
    odb::dbITerm_connect $term $net
  }
  return $net
}

# Stitch each chain from its scan input through QN to SI, and end it on its scan output
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lindex $bands $chain]
  set length [llength $members]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_stitch: ports of chain $chain missing"
  }
  set previous [$scan_in getNet]
  foreach inst $members {
    odb::dbITerm_connect [$inst findITerm SI] $previous
    set previous [output_net $inst]
  }

  # Hand the port over from its tie to the last flop
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tied ne "NULL"} {
    remove_unread $tied
  }
  if {[llength [$previous getBTerms]] == 1 && [$block findNet [$scan_out getName]] eq "NULL"} {
    $previous rename [$scan_out getName]
  }
  puts [format "scan_stitch: chain %2d, %d flops, %s to %s" $chain $length \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}

# Save the stitched placement
write_db $out/3_gpl.odb
write_def $out/3_gpl.def
