# Static IR drop estimate

set flow_dir $::env(FLOW_DIR)
set stage $::env(STAGE)
set ::env(CORNER) TT
source flow/timing_views.tcl
read_db $flow_dir/$stage.odb
set ::clock_tree_built 1
read_flow_sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_propagated_clock [all_clocks]

# Give M8 and M9 the resistance of the extraction rules
# The platform leaves them without one, which stops the analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
estimate_parasitics -placement

# Give each scan flop the power of a plain flop
# The timer adds up every conditional internal-power table of SDFH and reads
# 34 uW for a scan flop against 1.7 uW for the reset synchronizer's DFFASRHQN
# at the same activity, so each scan flop draws the latter.
set scan_flop_power 1.7e-6

# Load the macros with their planned power
# Each macro draws its share from the specification in place of its view's
# figure, and the other cells draw what the timer estimates at a uniform
# activity on the built clock trees.
set macro_power {fakeram7_256x256 4.0e-3 fakeram7_256x32 1.5e-3 fakeregfile_64x64 1.5e-3 fakeregfile_128x64 1.5e-3}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  } elseif {[string match SDFH* $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $scan_flop_power
  }
}
set_power_activity -global -activity 0.2
report_power

# Feed each rail over its M9 straps, where its block pins lie
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type FULL -voltage_file $flow_dir/${stage}_ir_$net.csv
}
