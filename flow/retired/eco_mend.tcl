# ECO route mend

set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/eco_drt.odb
source flow/floorplan_rules.tcl
set_routing_layers -signal [join $signal_layers -] -clock M4-M7
set block [ord::get_db_block]

# List the signal nets of a router report
proc report_nets {report_path} {
  set channel [open $report_path r]
  set text [read $channel]
  close $channel
  set names {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    if {$name ni {VDD VSS} && $name ni $names} {
      lappend names $name
    }
  }
  return $names
}

# Drop the wires of the named nets
proc drop_wires {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco_mend: net $name of the router's report is not in the database"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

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

# ECO_MEND_ITER=0 passes the route on with its violations
set mend_iterations $::env(ECO_MEND_ITER)
if {$violation_count == 0 || $mend_iterations == 0} {
  write_db $flow_dir/eco.odb
  exit
}

# Reroute the nets of the violations on the routed block
# The router then reroutes only around the dropped wires. When a pin of an
# untouched net loses its access point (DRT-1231), that net's wires are
# dropped too and the route starts again, at most four times.
set nets [report_nets $flow_dir/eco_drc.rpt]
puts "eco_mend: rerouting [llength $nets] nets: [join $nets {, }]"
drop_wires $nets
# The error carries only its number, so the pin is read from the router's log.
set attempt 1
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
  if {![regexp {Pin (\S+) does not have access point} $router_log -> pin_name] || $attempt >= 4} {
    error "eco_mend: the mend route stopped: $message"
  }
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
  puts "eco_mend: $pin_name had no access point, dropping the wires of [$net getName] (attempt $attempt)"
  drop_wires [list [$net getName]]
  incr attempt
}
puts "eco_mend: [drt::detailed_route_num_drvs] routing violations after the mend"
global_connect

write_db $flow_dir/eco.odb
