# Clock tree

set flow_dir $::env(FLOW_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(CORNER) "SS FF"
source flow/timing_views.tcl
read_db $flow_dir/place.odb
read_flow_sdc
source $platform/setRC.tcl
source flow/floorplan_rules.tcl
set_routing_layers -signal [join $signal_layers -] -clock M4-M7
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL* *_ASAP7_75t_R *_ASAP7_75t_SL}]
set block [ord::get_db_block]

# Estimate clock wires on M5
# The platform's clock wire estimate is 51 ohm/um, and the trees run on M5 at 19.
set_wire_rc -clock -layer M5

# Read the schedule while the macros still sit on their clock nets
source constraints/skew_schedule.tcl
set scheduled_ss {}
foreach entry $skew_schedule {
  foreach pin [dict get $entry pins] {
    set iterm [sta::sta_to_db_pin $pin]
    dict set scheduled_ss "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [dict get $entry ss_ps]
  }
}
puts "cts: [dict size $scheduled_ss] clock pins have a scheduled offset"

# Take the macros off their clock nets
# Each macro clock pin gets a buffer of its own in the tree of its clock.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk} || [$iterm getNet] eq "NULL"} continue
    dict lappend macro_pins [[$iterm getNet] getName] $iterm
    $iterm disconnect
  }
}
dict for {net pins} $macro_pins {
  puts "cts: took [llength $pins] macro clock pins off $net"
}

# Size the clock gates
source flow/clock_gates.tcl

# Build the trees
source flow/cts_tree.tcl
set stage_start [clock seconds]
build_domain [$block findNet core_clock] [dict get $macro_pins core_clock]
build_domain [$block findNet rx_clock] [dict get $macro_pins rx_clock]
puts "cts: tree took [expr {[clock seconds] - $stage_start}] s, $clock_cells clock cells"

# Keep the trunk and branch buffers on the power grid's M5 straps
# (flow/clock_rails.tcl), before legalization and padding measure them
source flow/clock_rails.tcl
move_clock_buffers_to_straps cts

# Time the built trees with the port budgets at their mean arrival
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Legalize the tree, then pad the early branches
# Padding is measured on legal places, and its own cells are legalized and
# measured once more, since a legalized chain can stretch its wires.
source flow/skew.tcl
detailed_placement
estimate_parasitics -placement
for {set pass 1} {$pass <= 3} {incr pass} {
  if {![pad_tree $pass]} break
}
detailed_placement
estimate_parasitics -placement
pad_tree 4
report_skew_schedule

# Legalize the last padding and keep the tree for the repair stage
# Legalization can push a moved buffer off its strap again, so those are
# moved once more before the check.
detailed_placement
foreach pass {1 2} {
  if {![llength [move_clock_buffers_to_straps cts]]} break
  detailed_placement
}
check_clock_buffers_at_straps cts
check_placement
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
write_db $flow_dir/cts_tree.odb
