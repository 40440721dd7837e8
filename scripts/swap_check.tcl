# Input of the swap-stage check (make swap-check)
#
# The swap stage (flow/eco_swap.tcl) reads the routed database as eco.odb and
# the route's extraction as eco.spef. This script writes a database of an
# earlier stage in their place, with the placement estimate of its
# parasitics as the SPEF, so that the stage's script runs some four hours
# before a route could reach it.

set check_dir $::env(SWAP_CHECK_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set ::clock_tree_built 1
source flow/timing_views.tcl
read_db $::env(SWAP_CHECK_DB)
read_flow_sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

estimate_parasitics -placement -spef_file $check_dir/eco.spef
if {![file exists $check_dir/eco.spef] || [file size $check_dir/eco.spef] == 0} {
  error "swap_check: no parasitics were written to $check_dir/eco.spef"
}
write_db $check_dir/eco.odb
puts "swap_check: [llength [get_cells *]] cells and their estimated parasitics written to $check_dir"
