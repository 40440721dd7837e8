# ECO hold repair in shift mode on the routed database
#
# The functional session (flow/eco.tcl) repairs hold with scan_en free; the
# shift mode's own input delays and scan clock were left to sign-off, which
# found scan_in[14] 1.6 ps short at SS (run signoff-05). This session reads
# the shift constraints with SS and FF loaded. Nets that the functional
# session changed have no routed parasitics here and count as short wires.

set flow_dir $::env(FLOW_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(CORNER) "SS FF"
set ::clock_tree_built 1
source flow/timing_views.tcl
read_db $flow_dir/eco_func.odb
read_sdc constraints/shift.sdc
source $platform/setRC.tcl
source flow/floorplan_rules.tcl
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL* *_ASAP7_75t_R *_ASAP7_75t_SL}]
set_routing_layers -signal [join $signal_layers -] -clock M4-M7
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3 0.1
set_global_routing_layer_adjustment M4-M7 0
source flow/eco_common.tcl

foreach corner {SS FF} {
  read_spef -corner $corner $flow_dir/route.spef
}
report_slack "shift, before repair"
set before [record_cells]
global_route -start_incremental
set stage_start [clock seconds]
repair_timing -hold -hold_margin 5
puts "eco: shift hold repair took [expr {[clock seconds] - $stage_start}] s"
report_slack "shift, repaired"
legalize_and_unroute $before
global_route -end_incremental
write_db $flow_dir/eco_placed.odb
