# ECO on the routed database
#
# One session with the routed parasitics at SS and FF in the functional
# mode. The clock tree is rebalanced by cell swaps (flow/eco_clock.tcl),
# then slew and capacitance, setup and hold are repaired. flow/eco_hold.tcl
# then repairs hold in shift mode, and flow/eco_route.tcl routes the nets of
# the cells that are new or changed footprint.

set flow_dir $::env(FLOW_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(CORNER) "SS FF"
set ::clock_tree_built 1
source flow/timing_views.tcl
read_db $flow_dir/route.odb
read_flow_sdc
source $platform/setRC.tcl
source flow/floorplan_rules.tcl
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL* *_ASAP7_75t_R}]
set signal_range [join $signal_layers -]
set_routing_layers -signal $signal_range -clock M4-M7
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3 0.1
set_global_routing_layer_adjustment M4-M7 0
set block [ord::get_db_block]
source constraints/skew_schedule.tcl
source flow/eco_common.tcl
source flow/eco_clock.tcl

# Read the routed parasitics, once for each corner
foreach corner {SS FF} {
  read_spef -corner $corner $flow_dir/route.spef
}
report_slack "routed"
set before [record_cells]
global_route -start_incremental

# Move the trunk and branch clock buffers off rail ends past the last M5
# strap (flow/clock_rails.tcl)
source flow/clock_rails.tcl
set moved [llength [move_clock_buffers_to_straps eco]]

# Rebalance the clock tree
# Each round measures every clk_core sink on the routed parasitics and
# applies the swaps that flow/clock_balance.py chooses. Its delays per swap
# are fixed per cell family, so a round lands a few ps off its goal (3 to
# 8 ps later at the latest sink in run clock-04), and the next round starts
# from what was measured. The goals keep that much under 380 ps of insertion
# delay at SS (the specification's target is 350 ps), 80 ps of skew and the
# offsets' 15 ps tolerance.
set clock_goals {--insertion 372 --skew 72 --offset 10}
set stage_start [clock seconds]
foreach round {1 2 3} {
  eco_clock_round $round $clock_goals
}
eco_clock_write_sinks $flow_dir/eco_clock_sinks_final.tsv
exec $::env(PYTHON_EXE) flow/clock_balance.py $flow_dir/eco_clock_sinks_final.tsv /dev/null {*}$clock_goals \
  --sweeps 0 >@ stdout 2>@ stderr
puts "eco: clock rebalance took [expr {[clock seconds] - $stage_start}] s"
report_slack "clock rebalanced"

# Repair slew and capacitance on the routed parasitics
# The global-route repair's 25% slew margin left 19 pins over the limit at
# SS in the routed database (run signoff-05).
set stage_start [clock seconds]
repair_design -slew_margin 10 -cap_margin 10
puts "eco: slew repair took [expr {[clock seconds] - $stage_start}] s"

# Repair setup by threshold-voltage swaps
# A swap keeps the footprint, so the routing holds. Sizing and rebuffering
# would move pins of routed nets: rebuffering stops with RSZ-0074 on nets
# whose global route the detailed routing replaced (run eco-03).
set stage_start [clock seconds]
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -setup -setup_margin 0 -sequence "vt_swap" -skip_last_gasp -max_passes 20
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
puts "eco: setup repair took [expr {[clock seconds] - $stage_start}] s"

# Repair hold
# The margin covers the difference between this session's slack and
# sign-off's on the same extraction (0.01 ps misses at FF in run signoff-05).
set stage_start [clock seconds]
repair_timing -hold -hold_margin 5
puts "eco: hold repair took [expr {[clock seconds] - $stage_start}] s"
report_slack "repaired"

# Legalize the new cells and route their nets again, with the nets of the
# route's markers
set count [legalize_and_unroute $before]
set markers [marker_nets $flow_dir/route_drc.rpt]
drop_wires $markers
puts "eco: [dict size $markers] nets of the route's markers to route again"
global_route -end_incremental -congestion_report_file $flow_dir/eco_congestion.rpt
write_db $flow_dir/eco_func.odb
