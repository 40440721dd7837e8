# ECO routing

set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/eco_placed.odb
source flow/floorplan_rules.tcl
set_routing_layers -signal [join $signal_layers -] -clock M4-M7

# Pass a database with no rerouted net through
set count_file [open $flow_dir/eco_nets.txt r]
set rerouted [string trim [read $count_file]]
close $count_file
if {$rerouted == 0} {
  puts "eco: no net to reroute"
  write_db $flow_dir/eco.odb
  exit
}

# Route the changed nets in detail
# The router keeps the wires of untouched nets and routes those whose wires
# the repair destroyed.
set stage_start [clock seconds]
detailed_route \
  -output_drc $flow_dir/eco_drc.rpt \
  -verbose 1
puts "eco: detailed route took [expr {[clock seconds] - $stage_start}] s"
puts "eco: [drt::detailed_route_num_drvs] routing violations"
global_connect

write_db $flow_dir/eco.odb
