# Global-route estimate against the extraction of the routed database
# Reads the routed database with its extracted parasitics at SS, reports the
# worst clk_core setup path, then routes the same placement globally with the
# global-route stage's settings, writes the estimate's parasitics as SPEF and
# reports the same path on them. scripts/spef_compare.py then compares the two
# SPEF files net by net.

set flow_dir $::env(FLOW_DIR)
set out_dir $::env(RC_COMPARE_DIR)
set ::env(CORNER) "SS"
set ::clock_tree_built 1
source flow/timing_views.tcl
read_db $flow_dir/route.odb
read_flow_sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source flow/floorplan_rules.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock M4-M7
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3 0.1
set_global_routing_layer_adjustment M4-M7 0

read_spef $flow_dir/route.spef
set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -path_group clk_core] 0]
if {$path eq ""} {
  error "rc_compare: no clk_core setup path"
}
set from [get_full_name [get_property $path startpoint]]
set to [get_full_name [get_property $path endpoint]]
puts [format "rc_compare: extracted: worst clk_core setup %.1f ps, %s to %s" \
  [sta::time_sta_ui [$path slack]] $from $to]
report_checks -from [get_pins $from] -to [get_pins $to] -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out_dir/path_extracted.txt

global_route -congestion_iterations 50 -allow_congestion
estimate_parasitics -global_routing -spef_file $out_dir/estimate.spef
set estimate [lindex [find_timing_paths -from [get_pins $from] -to [get_pins $to] -path_delay max] 0]
puts [format "rc_compare: global-route estimate: the same path %.1f ps, worst clk_core setup %.1f ps" \
  [sta::time_sta_ui [$estimate slack]] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
report_checks -from [get_pins $from] -to [get_pins $to] -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out_dir/path_estimate.txt
