# Hold repair in scan shift mode
#
# In shift mode scan_clk runs both clock trees, so a path between a clk_core
# and an rx_clk register is timed for hold across the two trees. The
# functional SDC makes those paths crossings without a hold check, so the
# clock stage's repair never sees them: run signoff-01 found 789 endpoints
# missing hold in shift by up to 329 ps at SS, the XOFF stop flags into
# their synchronizers among them (review row P8). This stage repairs them on
# the built trees, at both corners, with the shift SDC.

set flow_dir $::env(FLOW_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(CORNER) "SS FF"
set ::clock_tree_built 1
source flow/timing_views.tcl
read_db $flow_dir/cts_func.odb
read_sdc constraints/shift.sdc
source $platform/setRC.tcl
source flow/floorplan_rules.tcl
set_routing_layers -signal [join $signal_layers -] -clock M4-M7
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL* *_ASAP7_75t_R}]
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc report_hold {when} {
  puts [format "shift_hold: %s: worst hold %.1f ps, worst setup %.1f ps" $when \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}
report_hold "before repair"

# The margin is twice the clock stage's, since global routing and the
# router's detours move these paths after this stage and only the
# functional mode is repaired again there.
set stage_start [clock seconds]
repair_timing -hold -hold_margin 20
puts "shift_hold: hold repair took [expr {[clock seconds] - $stage_start}] s"

detailed_placement
check_placement
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
estimate_parasitics -placement
report_hold "after repair"

write_db $flow_dir/cts.odb
