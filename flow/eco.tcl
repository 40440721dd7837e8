# Timing ECO on the routed database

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

# Read the routed parasitics, once for each corner
foreach corner {SS FF} {
  read_spef -corner $corner $flow_dir/route.spef
}

# Nets that the route's last markers name
# The route stage's router left the same markers for 57 iterations when it
# went on from its own wires (run eco-04). The ECO routes these nets again
# from their guides, so that they can take other tracks. Supply nets and
# macros are left as they are.
proc marker_nets {report} {
  if {![file exists $report]} {
    error "eco: no marker report $report"
  }
  set block [ord::get_db_block]
  set nets {}
  set file [open $report r]
  while {[gets $file line] >= 0} {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
    foreach source [split [string trim $sources] " "] {
      if {![regexp {^net:(.+)$} $source -> name]} continue
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net eq "NULL"} {
        error "eco: marker net $name not found"
      }
      if {![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  close $file
  return $nets
}

# Drop the wires of the given nets
proc drop_wires {nets} {
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Report worst setup and hold at both corners
proc report_slack {stage} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "eco: %s: setup wns %.1f ps, worst hold %.1f ps" $stage $setup $hold]
  return [list $setup $hold]
}

# Leave a clean database as it is
# Hold is judged against the 10 ps margin that the earlier stages repaired to.
# ECO_REPAIR=0 skips the repair, so that the ECO's router only finishes a
# route that DRT_END_ITER ended early.
lassign [report_slack "routed"] setup hold
set repair [expr {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR)}]
if {($setup >= 0.0 && $hold >= 0.0) || !$repair} {
  puts [expr {$repair ? "eco: nothing to repair" : "eco: repair skipped (ECO_REPAIR=0)"}]
  set nets [marker_nets $flow_dir/route_drc.rpt]
  drop_wires $nets
  puts "eco: rerouting the [dict size $nets] nets of the route's markers"
  write_db $flow_dir/eco_placed.odb
  set count_file [open $flow_dir/eco_nets.txt w]
  puts $count_file [dict size $nets]
  close $count_file
  exit
}

# Record every cell's master and place
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair with the routed parasitics
# The old cells are locked, so that legalization moves only new and
# resized cells and the rest of the routing holds. Setup is repaired at any
# miss, because routing can stretch a wide net far beyond its global-route
# estimate (154.9 ps lost on the channel decode in run eco-02), and the
# passes are capped so that the stage ends within about an hour. Setup
# repair only sizes, swaps pins and swaps to SLVT: its rebuffering stops
# with RSZ-0074 on nets whose global route the detailed routing replaced
# (run eco-03).
global_route -start_incremental
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -setup -setup_margin 0 -skip_last_gasp -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -max_passes 20
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -hold -hold_margin 10
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco: [llength $changed] cells added or resized"

# Drop the wires of every net on a changed cell
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}

# Drop the wires of the pins beside each changed cell too
# A resized or new cell can take the access point of a neighbour's pin.
set reach [ord::microns_to_dbu 1.0]
set changed_rows {}
foreach inst $changed {
  set box [$inst getBBox]
  dict lappend changed_rows [$box yMin] [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {![dict exists $changed_rows [$box yMin]]} continue
  foreach span [dict get $changed_rows [$box yMin]] {
    if {[$box xMin] < [lindex $span 1] && [lindex $span 0] < [$box xMax]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets [$net getName] $net
        }
      }
      break
    }
  }
}
set nets [dict merge $nets [marker_nets $flow_dir/route_drc.rpt]]
drop_wires $nets
puts "eco: rerouting [dict size $nets] nets, those of the route's markers included"
global_route -end_incremental -congestion_report_file $flow_dir/eco_congestion.rpt

# Keep the repaired database for routing in a process of its own
# The detailed router needs most of the machine's memory at this size, so
# it runs without the timing views.
write_db $flow_dir/eco_placed.odb
set count_file [open $flow_dir/eco_nets.txt w]
puts $count_file [dict size $nets]
close $count_file
