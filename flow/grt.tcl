# Global routing and repair on its parasitics

set flow_dir $::env(FLOW_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(CORNER) "SS FF"
set ::clock_tree_built 1
source flow/timing_views.tcl
read_db $flow_dir/cts.odb
read_flow_sdc
source $platform/setRC.tcl
source flow/floorplan_rules.tcl
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL* *_ASAP7_75t_R}]

# Keep signals on M2 to M7 and clocks on M4 to M7
set signal_range [join $signal_layers -]
set_routing_layers -signal $signal_range -clock M4-M7

# Reserve tracks by layer
# With 0.25 on every layer the scheduler's half of the die ran short of
# tracks, and the router cleared the overflow with detours that cost 440 ps
# of setup and 190 ps of hold at SS and FF (runs/congestion-01.rst). With 0.25
# on M3 and 0.1 on M4 and M5 it still needed 14 extra rounds, and its detours
# took clock branch nets of 84 um across to 330 um of wire, with 430 ps of slew
# at the leaves and 216 ps of skew between registers of one gate (run
# grt-03). M3 now keeps 10% and M4 to M7 keep none, since they carry no cell
# pins, while M2 keeps 40% for the pin access of the cells below it.
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3 0.1
set_global_routing_layer_adjustment M4-M7 0

# Report worst setup and hold at both corners
proc report_slack {stage} {
  set setup [sta::worst_slack_cmd max]
  set total [sta::total_negative_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  puts [format "route: %s: setup wns %.1f ps, tns %.1f ps, worst hold %.1f ps" \
    $stage [sta::time_sta_ui $setup] [sta::time_sta_ui $total] [sta::time_sta_ui $hold]]
  return [list [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
}

# Route globally and count the overflow
# The router's final congestion table ends in a Total row whose last
# column is the overflow, which is read back from the log.
set stage_start [clock seconds]
utl::teeStringBegin
global_route \
  -congestion_iterations 50 \
  -congestion_report_file $flow_dir/route_congestion.rpt \
  -allow_congestion \
  -verbose
set router_log [utl::teeStringEnd]
puts "route: global route took [expr {[clock seconds] - $stage_start}] s"
set overflow ""
foreach line [split $router_log "\n"] {
  if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s+/\s+\d+\s+/\s+(\d+)} $line -> total]} {
    set overflow $total
  }
}
if {$overflow eq ""} {
  error "route: no congestion table in the global router's log, so the overflow cannot be judged"
}
puts "route: global route overflow $overflow"

# Stop on overflow
# Detailed routing on an overflowing global route takes hours and ends in
# shorts, so the database is kept for the congestion map and the run stops.
if {$overflow > 0} {
  write_db $flow_dir/grt_failed.odb
  error "route: global route overflows by $overflow, see $flow_dir/route_congestion.rpt"
}

# Repair on global-route parasitics
# Setup is repaired only when it misses by less than 200 ps: a larger miss
# is logic depth or a clock problem, which the resizer does not recover at
# this stage in any useful time. SLVT is open to the setup repair, as at
# placement and the clock stage, since without it the repair of run grt-03
# sized 339 cells up, swapped none, and stopped at -56.1 ps.
estimate_parasitics -global_routing
lassign [report_slack "global route"] setup hold
set stage_start [clock seconds]

# Repair slew and capacitance with a margin, and buffer long wires
# The extraction gives nets above 10 fF 14% more capacitance than this
# estimate (run rc-01), and without a margin 342 pins ended over the slew
# limit at SS after routing, the worst by 32% (run signoff-04). With the
# margin alone, net26200 of the written_ahead fanout (53 fF, loads up to
# about 170 um from an SLVT BUFx6f) still ended at 346 ps against the
# 320 ps limit after routing (runs signoff-05 and signoff-07), where no
# swap can speed its driver. A wire of more than 120 um from its driver gets
# a buffer.
repair_design -slew_margin 25 -cap_margin 20 -max_wire_length 120
if {!$::env(SETUP_REPAIR)} {
  puts "route: setup repair skipped (SETUP_REPAIR=0)"
} elseif {$setup > -200.0} {
  unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
  repair_timing -setup -setup_margin 0 -skip_last_gasp
  set_dont_use [get_lib_cells *_ASAP7_75t_SL]
}

# Repair hold with the margin that make gives (mk/backend.mk)
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/route_congestion_repair.rpt
puts "route: repair took [expr {[clock seconds] - $stage_start}] s"
estimate_parasitics -global_routing
lassign [report_slack "after repair"] setup hold

# Repair antennas
# ASAP7's technology LEF has no antenna rules and its library no diode, so
# the router warns (GRT-0246) and the repair finds nothing to do.
repair_antennas -iterations 3
check_placement
global_connect
write_db $flow_dir/grt.odb

# Keep the slack for the detailed-routing stage's judgement
set slack_file [open $flow_dir/grt_slack.txt w]
puts $slack_file [format "setup %.1f\nhold %.1f" $setup $hold]
close $slack_file
