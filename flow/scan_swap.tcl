# Scan flops

set out $::env(LAYOUT_DIR)
read_db $out/2_pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable
set scan_en [[$block findBTerm scan_en] getNet]

# Replace each flop by the scan flop of like drive and Vt. The scan flop has more pins, which odb's
# swapMaster refuses, so a new instance takes over the nets and the name.
set plain_prefix [string trimright $::env(SCAN_FLOP_FROM) *]
set scan_prefix [string trimright $::env(SCAN_FLOP_TO) *]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match $::env(SCAN_FLOP_FROM) $master_name]} continue
  set scan_name $scan_prefix[string range $master_name [string length $plain_prefix] end]
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no $scan_name for $master_name"
  }
  set name [$inst getName]
  set scan [odb::dbInst_create $block $scan_master "${name}.scan"]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL"} {
      odb::dbITerm_connect [$scan findITerm [[$term getMTerm] getName]] $net
    }
  }
  odb::dbInst_destroy $inst
  $scan rename $name
  odb::dbITerm_connect [$scan findITerm SE] $scan_en
  incr swapped
}
global_connect
puts "scan_swap: $swapped flops swapped, scan inputs left for stitching"

# Stop on any flop that has no scan twin
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match DFF* [$master getName]]} continue
  lappend plain "[$inst getName] ([$master getName])"
}
if {[llength $plain]} {
  error "scan_swap: [llength $plain] flops without a scan twin, such as [lindex $plain 0]"
}

# Save the scan netlist
write_db $out/3_1_scan.odb
write_def $out/3_1_scan.def
