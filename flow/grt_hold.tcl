# Hold repair at one corner and mode

# With SS and FF loaded together, an input delay that counts from a
# reference pin takes that pin's slow latency at FF too, so the global-route
# repair passed rx_data inputs that sign-off, one corner at a time, found
# 8.9 ps short at FF, and scan_in[0] 4.7 ps short at SS and 5.8 ps at TT
# (run signoff-04).
# The same global route read with FF alone showed 5.1 ps misses at these
# inputs. This stage repairs hold again with one corner loaded, once for
# each corner and mode that make names, on the global-route estimate.
set flow_dir $::env(FLOW_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(HOLD_CORNER)
set mode $::env(HOLD_MODE)
set ::env(CORNER) $corner
set ::clock_tree_built 1
source flow/timing_views.tcl
read_db $flow_dir/grt.odb
if {$mode eq "func"} {
  read_flow_sdc
} else {
  read_sdc constraints/shift.sdc
}
source $platform/setRC.tcl
source flow/floorplan_rules.tcl
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL* *_ASAP7_75t_R *_ASAP7_75t_SL}]

# Route with the global-route stage's layers and reserves
set_routing_layers -signal [join $signal_layers -] -clock M4-M7
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3 0.1
set_global_routing_layer_adjustment M4-M7 0

proc report_hold {when} {
  puts [format "grt_hold: %s %s %s: worst hold %.1f ps, worst setup %.1f ps" $::mode $::corner $when \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}

estimate_parasitics -global_routing
report_hold "before repair"

# Repair hold, then route the new buffers
# The margin is the global-route stage's in the functional mode. In shift
# mode it is smaller, since that stage repaired no shift paths and only
# four macro data pins fell short after routing (run signoff-04).
set hold_margin [expr {$mode eq "func" ? $::env(GRT_HOLD_MARGIN) : 10.0}]
set stage_start [clock seconds]
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
puts "grt_hold: repair took [expr {[clock seconds] - $stage_start}] s"
check_placement
global_connect
estimate_parasitics -global_routing
report_hold "after repair"

write_db $flow_dir/grt.odb
