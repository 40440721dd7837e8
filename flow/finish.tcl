# Finish

set flow_dir $::env(FLOW_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(CORNER) "SS FF"
set ::clock_tree_built 1
source flow/timing_views.tcl
read_db $flow_dir/swap.odb
read_flow_sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# Fill the empty sites
# Only fillers go in, because decap cells placed after routing can break
# the spacing to routed M1 wires. Each threshold flavour needs fillers of
# its own implant: the clock gates are RVT, and the setup repairs leave SLVT
# cells, without whose fillers the placer stops (DPL-0050).
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R \
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement

# Check routing and supplies
# The antenna check is left to the sign-off run. ASAP7's technology LEF has
# no antenna rules, and on the routed database of run route-05 check_antennas
# ran for 30 minutes on one thread without ending.
if {![design_is_routed -verbose]} {
  error "finish: the database has unrouted nets"
}
check_power_grid -net VDD
check_power_grid -net VSS

# Write the database, the DEF and the netlist
# They go out before extraction, which drops the router's patches.
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v

# Stream out the GDS
exec $::env(PYTHON_EXE) flow/stream_gds.py >@ stdout 2>@ stderr

# Extract parasitics for the final timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/final.spef

# Report area, wire and electrical limits
report_design_area
report_wire_length -summary -detailed_route
foreach corner {SS FF} {
  read_spef -corner $corner $flow_dir/final.spef
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/final_electrical.txt
