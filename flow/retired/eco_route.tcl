# ECO routing

set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/eco_placed.odb
source flow/floorplan_rules.tcl
set_routing_layers -signal [join $signal_layers -] -clock M4-M7

# Route every net again from its guides
# With the routed wires kept, the router's pin access found no access point
# for scan-enable pins of untouched registers, among cells that the ECO had
# swapped to another threshold voltage, and stopped with DRT-1231: once in
# run eco-03, eco-04 and eco-05 each, and twice in a row in run eco-07,
# where each stop cost 10 to 20 minutes and dropping the wires of the pin's
# cell and its neighbours did not prevent the next. Its first iteration
# also reroutes the whole block (41,407 markers at 70% in run eco-07), so
# keeping the wires saves little. The global route's guides stay, with those
# of the ECO's incremental global route for the nets it changed.
set dropped 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr dropped
  }
}
puts "eco: dropped the wires of $dropped nets"

# End before the stubborn-tile iterations, which leave violations to the mend
# In run eco-07 one M2 short stayed from iteration 35 to 52 in the dense tag
# logic at x 99.6 um, y 275.2 um, and iteration 53 ran on one thread for over
# an hour. flow/eco_mend.tcl reroutes the nets of what is left.
set end_iteration $::env(ECO_DRT_END_ITER)
set stage_start [clock seconds]
detailed_route \
  -output_drc $flow_dir/eco_drc.rpt \
  -drc_report_iter_step 1 \
  -droute_end_iter $end_iteration \
  -verbose 1
puts "eco: detailed route took [expr {[clock seconds] - $stage_start}] s"
puts "eco: [drt::detailed_route_num_drvs] routing violations"
global_connect

write_db $flow_dir/eco_drt.odb
