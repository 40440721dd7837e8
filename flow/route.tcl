# Detailed routing
# This stage runs in a process of its own, with no timing views loaded, so
# that the router has the machine's memory to itself: at six threads in the
# same process as global routing and repair it ran out of 48 GB (run
# route-03).

set flow_dir $::env(FLOW_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $flow_dir/grt.odb
source flow/floorplan_rules.tcl
set signal_range [join $signal_layers -]
set_routing_layers -signal $signal_range -clock M4-M7

# Judge timing before detailed routing
# Detailed routing takes hours at this size and gains only some 20 to 40 ps,
# so it starts only when setup is within 30 ps of met. ROUTE_ANYWAY=1 routes
# a database that misses, to bring up the later stages.
set slack_file [open $flow_dir/grt_slack.txt r]
set slack_text [read $slack_file]
close $slack_file
if {![regexp {setup (-?[\d.]+)} $slack_text -> setup]} {
  error "route: no setup figure in $flow_dir/grt_slack.txt"
}
set setup_limit -30.0
set route_anyway [expr {[info exists ::env(ROUTE_ANYWAY)] && $::env(ROUTE_ANYWAY)}]
if {$setup < $setup_limit && !$route_anyway} {
  error [format "route: setup misses by %.1f ps at global route, beyond %.0f ps: detailed routing not started" $setup $setup_limit]
}

# Route in detail
# DRT_END_ITER stops the router after that optimisation iteration, so that a
# run short of time still reaches GDS, with its violations listed.
set end_iteration 64
if {[info exists ::env(DRT_END_ITER)] && $::env(DRT_END_ITER) ne ""} {
  set end_iteration $::env(DRT_END_ITER)
}
# -drc_report_iter_step 1 writes the markers after each iteration, so that a
# run that is still going can be read by region and rule.
set stage_start [clock seconds]
detailed_route \
  -output_drc $flow_dir/route_drc.rpt \
  -drc_report_iter_step 1 \
  -droute_end_iter $end_iteration \
  -verbose 1
puts "route: detailed route took [expr {[clock seconds] - $stage_start}] s"
set violations [drt::detailed_route_num_drvs]
puts "route: $violations routing violations"
write_db $flow_dir/route.odb
report_wire_length -summary -detailed_route

# Extract the routed parasitics for the ECO and the reports
# Extraction drops the router's patches, so it follows the database write.
# Antennas are left to the sign-off run, since ASAP7 has no antenna rules and
# check_antennas did not end on the routed database of run route-05.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/route.spef
