# Scan chain without its lockup latch

set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/place.odb
set block [ord::get_db_block]

# Take out each lockup latch and join its two sides
set removed 0
foreach inst [$block getInsts] {
  if {![string match DLL* [[$inst getMaster] getName]]} continue
  set launch_net [[$inst findITerm D] getNet]
  set latch_net [[$inst findITerm Q] getNet]
  foreach iterm [$latch_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $launch_net
    }
  }
  puts "case: removed [$inst getName], [$launch_net getName] now drives its loads"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $latch_net
  incr removed
}
if {!$removed} {
  error "case: $flow_dir/place.odb has no lockup latch"
}

write_db $flow_dir/scan_no_lockup.odb
puts "case: wrote $flow_dir/scan_no_lockup.odb"
