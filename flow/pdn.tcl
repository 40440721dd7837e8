# Power grid

set flow_dir $::env(FLOW_DIR)
source flow/floorplan_rules.tcl
read_db $flow_dir/scan.odb
set block [ord::get_db_block]

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Put an M5 strap pair just west of the rx FIFO's halo
# The rows between the west edge and the FIFO end at its halo, and the
# rx port registers there drew their current along 11 um of rail from one
# strap when the pitch fell the other way.
set strap_pitch 10.8
set fifo_x0 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set fifo_x0 [expr {min($fifo_x0, [ord::dbu_to_microns [[$inst getBBox] xMin]])}]
  }
}
set core_x0 [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set pair_width [expr {0.12 + 0.072 + 0.12}]
set pair_x0 [expr {$fifo_x0 - $macro_halo - $pair_width - 0.088}]
set offset_dbu [expr {round([ord::microns_to_dbu [expr {$pair_x0 - $core_x0}]]) % round([ord::microns_to_dbu $strap_pitch])}]
set m5_offset [ord::dbu_to_microns $offset_dbu]
puts [format "pdn: M5 pairs every %.1f um from x = %.3f um, one at %.3f um beside the FIFO halo at %.3f um" \
  [expr {$strap_pitch / 2}] [expr {$core_x0 + $m5_offset}] $pair_x0 [expr {$fifo_x0 - $macro_halo}]]

# Standard cell grid
# M5 pairs stand every 5.4 um, half the pitch of M6 and M7, since the clock
# tree's macro and trunk buffers gather beside the macro halos, where one
# pair every 10.8 um left a drop estimate of 23.9 mV against 14.3 mV with
# the second pair (runs ir-02 and grt-09). M7 straps every
# 10.8 um take about 11% of M7. M8 and M9 carry no signals, so they take a
# dense mesh of 1.6 um straps, and every M9 strap is a block pin.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {$strap_pitch / 2}] -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch $strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch $strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch $strap_pitch -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 and V8 arrays at the default pitch break the cut spacing rules of the
# deck, so their cuts are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Small macro grid
# The register files and link RAMs draw up to 6.4 mW each in 234 to
# 351 um2 (their views' power plus the planned share), nine times the
# density of the logic. Their M4 pins take an M5 pair every 2.16 um, which
# M6 every 5.4 um and M7 every 4.32 um lift straight to the M8 mesh.
define_pdn_grid -name small_macros -macro -cells {fakeregfile_64x64 fakeregfile_128x64 fakeram7_256x32} \
  -voltage_domains CORE -halo [lrepeat 4 $macro_halo] -grid_over_boundary
add_pdn_stripe -grid small_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid small_macros -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid small_macros -layer M7 -width 0.544 -spacing 0.32 -pitch 4.32 -offset 0.5
add_pdn_connect -grid small_macros -layers {M4 M5}
add_pdn_connect -grid small_macros -layers {M5 M6}
add_pdn_connect -grid small_macros -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid small_macros -layers {M7 M8}

# Line buffer grid
# The line buffer spreads 4 mW over 2,793 um2 a macro, and the NPU bus
# crosses its east column on M5 to M7, so M5 straps join its pins to the
# core grid's M6.
define_pdn_grid -name line_buffer -macro -cells fakeram7_256x256 \
  -voltage_domains CORE -halo [lrepeat 4 $macro_halo] -grid_over_boundary
add_pdn_stripe -grid line_buffer -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid line_buffer -layers {M4 M5}
add_pdn_connect -grid line_buffer -layers {M5 M6}

pdngen

# Check that every supply reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS

write_db $flow_dir/pdn.odb
