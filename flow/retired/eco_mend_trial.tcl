# ECO route mend with a slew buffer: a trial, not a stage of the flow
#
# Make never runs this script. It is the mend that run eco-11 tried on the
# ECO route of run eco-08, whose GDS with swaps is run eco-10's, kept with
# what it gave. The nets of the route's last violations are routed again,
# and each long net in the list below gets a buffer in front of its far
# loads, with every other wire kept. Run eco-11 ended with 115 routing
# violations against the route's one, so the flow's mend stays off
# (ECO_MEND_ITER=0). The script reads FLOW_DIR/eco_drt.odb and writes
# FLOW_DIR/eco.odb, so give it a FLOW_DIR of its own, holding eco_drt.odb
# and eco_drc.rpt of the ECO's route:
#   FLOW_DIR=DIR FLOW_HOME=... ECO_MEND_ITER=10 \
#     openroad -exit -no_splash -threads 8 flow/eco_mend_trial.tcl

set flow_dir $::env(FLOW_DIR)
set ::env(CORNER) "SS"
set ::clock_tree_built 1
source flow/timing_views.tcl
read_db $flow_dir/eco_drt.odb
source flow/floorplan_rules.tcl
set_routing_layers -signal [join $signal_layers -] -clock M4-M7
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3 0.1
set_global_routing_layer_adjustment M4-M7 0
source flow/eco_common.tcl
set block [ord::get_db_block]

# Count the violations that the route left
set violation_count 0
set channel [open $flow_dir/eco_drc.rpt r]
foreach line [split [read $channel] \n] {
  if {[string match "violation type:*" $line]} {
    incr violation_count
  }
}
close $channel
puts "eco_mend: the route left $violation_count violations"

# ECO_MEND_ITER=0 passes the route on as it is
set mend_iterations $::env(ECO_MEND_ITER)
if {$mend_iterations == 0} {
  write_db $flow_dir/eco.odb
  exit
}

# Long nets that the route left over the slew limit
# Each entry names the net, its driver, the loads that move behind the new
# buffer, the buffer's cell and its place in um. net26200 of the
# written_ahead fanout runs from its driver at (122.2, 254.9) um to
# place26199 at (97.3, 158.2) um and to two loads at x 49 um, 53 fF in all,
# and the ECO's route left all three loads over the 320 ps limit at SS
# (346.3, 323.4 and 321.8 ps; run eco-10). The buffer halfway to place26199
# takes that branch off the driver. The names come from the route of
# run eco-08: when the netlist differs, the script stops here.
set slew_splits {
  {net26200 place26200/Y {place26199/A} BUFx4f_ASAP7_75t_L {109.8 206.5}}
}

set before [record_cells]
global_route -start_incremental
set split_index 0
foreach split $slew_splits {
  lassign $split net_name driver loads cell location
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "eco_mend: net $net_name is not in the database"
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach pin [concat [list $driver] $loads] {
    if {$pin ni $pins} {
      error "eco_mend: $pin is not on net $net_name"
    }
  }
  insert_buffer -net $net_name -load_pins [get_pins $loads] -buffer_cell $cell \
    -location $location -buffer_name eco_slew_buffer_$split_index \
    -net_name eco_slew_net_$split_index
  incr split_index
}
legalize_and_unroute $before
foreach inst [$block getInsts] {
  if {[string match eco_slew_buffer_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    puts [format "eco_mend: %s (%s) at (%.2f, %.2f) um" [$inst getName] \
      [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
}
global_route -end_incremental

# Route the nets of the violations again on the routed block
# The router then reroutes only around the dropped wires. When a pin of an
# untouched net has no access point inside the router's tile (DRT-1231),
# that net's wires are dropped too and the route starts again.
set nets [marker_nets $flow_dir/eco_drc.rpt]
puts "eco_mend: rerouting [dict size $nets] nets of the violations: [join [dict keys $nets] {, }]"
drop_wires $nets
# The error carries only its number, so the pin is read from the router's log.
set attempt 1
set max_attempts 12
while {1} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -output_drc $flow_dir/eco_mend_drc.rpt \
      -drc_report_iter_step 1 \
      -droute_end_iter $mend_iterations \
      -verbose 1
  } message]
  set router_log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {![regexp {Pin (\S+) does not have access point} $router_log -> pin_name] || $attempt >= $max_attempts} {
    error "eco_mend: the mend route stopped: $message"
  }
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
  puts "eco_mend: $pin_name had no access point, dropping the wires of [$net getName] (attempt $attempt)"
  drop_wires [dict create [$net getName] $net]
  incr attempt
}
puts "eco_mend: [drt::detailed_route_num_drvs] routing violations after the mend"
global_connect

write_db $flow_dir/eco.odb
