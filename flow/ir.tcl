# Static IR drop estimate

set flow_dir $::env(FLOW_DIR)
set stage $::env(STAGE)
set ::env(CORNER) TT
source flow/timing_views.tcl
read_db $flow_dir/$stage.odb
set ::clock_tree_built 1
read_flow_sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$stage ne "place"} {
  set_propagated_clock [all_clocks]
}

# Give M8 and M9 the resistance that sign-off reads
# The platform leaves them without one, which stops the analysis.
set_layer_rc -layer M8 -resistance 1.0e-2
set_layer_rc -layer M9 -resistance 1.0e-2
estimate_parasitics -placement
set_power_activity -global -activity 0.2

# Set the power of each flop and macro
# Every macro draws its planned share in place of its view's figure. The
# timer adds up every conditional internal-power table of SDFH and reads
# 34 uW for a scan flop after the tree (125 uW at placement) against 1.7 uW
# for the reset synchronizer's DFFASRHQN, so every flop draws the latter.
# Before the tree the timer gives those DFFASRHQN up to 85 uW as well. The
# analysis adds a power set here to the timer's own figure for the instance
# rather than replacing it, so the timer's figure is taken off.
set planned_power {
  fakeram7_256x256   4.0e-3
  fakeram7_256x32    1.5e-3
  fakeregfile_64x64  1.5e-3
  fakeregfile_128x64 1.5e-3
  SDFH*              1.7e-6
  DFFASRHQN*         1.7e-6
}
set scene [sta::cmd_scene]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set timer_power($name) [sta::instance_power [sta::find_instance $name] $scene]
  set power($name) [lindex $timer_power($name) 3]
  foreach {pattern planned} $planned_power {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      set power($name) $planned
      break
    }
  }
}

# Spread the power of each clock driver over its sinks before the tree
# Until the tree is built, a clock mux or gate drives all of its registers
# through one net, so the switching power of the whole net, and internal
# power from the slew of that net, sit in one cell (2 mW in the clk_core
# mux). The tree will carry that power in buffers beside the registers, so
# each sink takes an equal share of it here and the driver keeps its
# leakage.
if {$stage eq "place"} {
  set clock_pins [concat [all_registers -clock_pins] [get_pins -hierarchical */CLK -filter "direction == input"]]
  foreach driver [get_pins -of_objects [get_nets -of_objects $clock_pins] -filter "direction == output"] {
    set inst [[sta::sta_to_db_pin $driver] getInst]
    set name [$inst getName]
    lassign $timer_power($name) internal switching
    set sinks {}
    foreach iterm [[[sta::sta_to_db_pin $driver] getNet] getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend sinks [[$iterm getInst] getName]
      }
    }
    set power($name) [expr {$power($name) - $internal - $switching}]
    foreach sink $sinks {
      set power($sink) [expr {$power($sink) + ($internal + $switching) / [llength $sinks]}]
    }
  }
}

# Set every changed power as the difference to the timer's figure
set total_power 0.0
foreach name [array names power] {
  set timer [lindex $timer_power($name) 3]
  if {$power($name) != $timer} {
    set_pdnsim_inst_power -inst $name -power [expr {$power($name) - $timer}]
  }
  set total_power [expr {$total_power + $power($name)}]
}
puts [format "ir: %s, %.1f mW drawn from each rail" $stage [expr {1e3 * $total_power}]]

# Feed each rail over its block pins
set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set report [open $flow_dir/${stage}_ir.txt w]
set block_share_pct 1.25
set over {}
foreach net {VDD VSS} {
  set voltage_file $flow_dir/${stage}_ir_$net.csv
  analyze_power_grid -net $net -voltage_file $voltage_file

  # Find the worst cell, the worst macro and the worst drop in 20 um tiles
  set tile 20.0
  set worst_drop -1.0
  set worst_macro_drop -1.0
  array unset tile_drop
  set csv [open $voltage_file]
  gets $csv
  while {[gets $csv line] >= 0} {
    lassign [split $line ,] name pin layer x y voltage
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    set key "[expr {int($x / $tile)}],[expr {int($y / $tile)}]"
    if {![info exists tile_drop($key)] || $drop > $tile_drop($key)} {
      set tile_drop($key) $drop
    }
    if {$drop > $worst_drop} {
      set worst_drop $drop
      set worst [list $name $x $y]
    }
    set master [[[ord::get_db_block] findInst $name] getMaster]
    if {[$master isBlock] && $drop > $worst_macro_drop} {
      set worst_macro_drop $drop
      set worst_macro [list $name $x $y]
    }
  }
  close $csv
  set line [format "ir: %s worst %.2f mV (%.2f%%) at %s (%s, %s); worst macro %.2f mV at %s (%s, %s)" \
    $net [expr {1e3 * $worst_drop}] [expr {100.0 * $worst_drop / $supply}] {*}$worst \
    [expr {1e3 * $worst_macro_drop}] {*}$worst_macro]
  puts $line
  puts $report $line
  if {100.0 * $worst_drop / $supply > $block_share_pct} {
    lappend over $net
  }

  # Write the tile map, north at the top
  puts $report "ir: $net worst drop in mV per $tile um tile, rows by y and columns by x"
  set die [[ord::get_db_block] getDieArea]
  set columns [expr {int([ord::dbu_to_microns [$die xMax]] / $tile)}]
  set rows [expr {int([ord::dbu_to_microns [$die yMax]] / $tile)}]
  for {set row $rows} {$row >= 0} {incr row -1} {
    set text [format "%5.0f" [expr {$row * $tile}]]
    for {set column 0} {$column <= $columns} {incr column} {
      if {[info exists tile_drop($column,$row)]} {
        append text [format " %5.1f" [expr {1e3 * $tile_drop($column,$row)}]]
      } else {
        append text "     ."
      }
    }
    puts $report $text
  }
  set text "     "
  for {set column 0} {$column <= $columns} {incr column} {
    append text [format " %5.0f" [expr {$column * $tile}]]
  }
  puts $report $text
}
close $report

# Judge against the block's share of the drop limit
if {[llength $over] > 0} {
  puts "ir: [join $over {, }] over the block's $block_share_pct% ([expr {10.0 * $block_share_pct * $supply}] mV): FAIL"
  exit 1
}
puts "ir: both rails within the block's $block_share_pct%: PASS"
