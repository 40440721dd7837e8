# Placement

set flow_dir $::env(FLOW_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/timing_views.tcl
read_db $flow_dir/pdn.odb
read_flow_sdc
source $platform/setRC.tcl
source flow/floorplan_rules.tcl
set_routing_layers -signal [join $signal_layers -]

# Keep repair to LVT cells of useful drive
# The RVT library is loaded for the RTL's clock gates only, and SLVT is
# opened below for the Vt swap alone.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL* *_ASAP7_75t_R}]

# Place globally, driven by timing and routability
# Take one timing pass, at 30% overflow, in place of the default two. Each
# pass buffers the whole netlist, and the second gained about 60 ps of worst
# slack for three more minutes, which would take make place past CI's time.
# The routability mode inflates few cells at this density, but it took the
# clock stage's repair from -43.1 to +0.5 ps (run grt-05).
set stage_start [clock seconds]
global_placement -timing_driven -timing_driven_net_reweight_overflow {30} -routability_driven \
  -density 0.55 -pad_left 1 -pad_right 1
puts "place: global placement took [expr {[clock seconds] - $stage_start}] s"

# Stitch the scan chains by location
source flow/scan_stitch.tcl

# One tie cell for each constant pin, beside it
# Synthesis maps every constant to one TIEHI and one TIELO (hilomap
# -singleton), whose nets then cross the die: the TIEHI that holds the reset
# synchronizers' RESETN high had 21.5 ns of slew at SS in run route-07. On
# the placed database of commit 056d6d0 this gives 712 TIEHI and 89 TIELO.
repair_tie_fanout -separation 0.5 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
repair_tie_fanout -separation 0.5 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]

# Buffer the ports and repair slew, load and fanout
set stage_start [clock seconds]
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
puts "place: repair took [expr {[clock seconds] - $stage_start}] s"

# Repair setup, swapping the cells of failing paths to SLVT first
# The timer takes the schedule's SS offsets as pin latencies, like the
# placement report. The Vt swap alone is quick, and the full repair then
# sizes and buffers what remains: on the placement of commit ae06443 it took
# the worst slack from -107.9 to -7.7 ps in six minutes at four threads.
set stage_start [clock seconds]
source constraints/skew_schedule.tcl
foreach entry $skew_schedule {
  set_clock_latency [dict get $entry ss_ps] [dict get $entry pins]
}
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
estimate_parasitics -placement
repair_timing -setup -sequence vt_swap -skip_last_gasp -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal -skip_size_down
puts "place: Vt swap took [expr {[clock seconds] - $stage_start}] s"

set stage_start [clock seconds]
repair_timing -setup -skip_last_gasp -max_passes 50
puts "place: setup repair took [expr {[clock seconds] - $stage_start}] s"

# Legalize and mirror
set stage_start [clock seconds]
detailed_placement
optimize_mirroring
check_placement -verbose
puts "place: detailed placement took [expr {[clock seconds] - $stage_start}] s"

# Connect the supplies of the new cells and check that none is left open
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  error "place: $open_supplies supply pins are unconnected"
}

write_db $flow_dir/place.odb
