# ECO routing

set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/eco_placed.odb
source flow/floorplan_rules.tcl
set_routing_layers -signal [join $signal_layers -] -clock M4-M7

# Route the changed nets in detail
# The router keeps the wires of untouched nets and routes those whose wires
# the repair destroyed. It also clears the violations that a route ended
# early (DRT_END_ITER) left, so it runs even when the repair changed nothing.
set stage_start [clock seconds]
detailed_route \
  -output_drc $flow_dir/eco_drc.rpt \
  -drc_report_iter_step 1 \
  -verbose 1
puts "eco: detailed route took [expr {[clock seconds] - $stage_start}] s"
puts "eco: [drt::detailed_route_num_drvs] routing violations"
global_connect

write_db $flow_dir/eco.odb
