# Cell report

set platform $::env(FLOW_HOME)/platforms/asap7
set hold_limit 10.0
set slvt_limit 35.0

# Read the stage's database, or a netlist given as INPUT
if {[info exists ::env(INPUT)]} {
  set input $::env(INPUT)
} else {
  set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
  set input $::env(FLOW_DIR)/$stage.odb
}
puts "cell: reading $input"
if {[file extension $input] eq ".v"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram7_256x256 fakeram7_256x32 fakeregfile_64x64 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
  }
  read_verilog $input
  link_design iarb
} else {
  read_db $input
}
set block [ord::get_db_block]

# Count every miss and every figure that cannot be read
set failures 0
proc judge {passed line} {
  global failures
  if {$passed} {
    puts "cell: $line: PASS"
  } else {
    puts "cell: $line: FAIL"
    incr failures
  }
}

# Sum standard cells, hold buffers, SLVT cells and macros
# Fill, decap and tap cells are left out of the cell figures, as sign-off
# leaves them out. Hold repair names its buffers hold<N>, and the shift-mode
# hold stage shift_hold_<N>.
set cells 0
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
set slvt_cells 0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  if {[string match FILLER* $name] || [string match DECAP* $name]} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]] || [string match shift_hold_* [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt_cells
  }
}

if {$cells == 0} {
  judge 0 "no standard cells in $input"
} else {
  puts [format "cell: %d cells, %.1f um2 of cell area, %.1f um2 of macros" $cells $cell_area $macro_area]
  set hold_share [expr {100.0 * $hold_area / $cell_area}]
  judge [expr {$hold_share <= $hold_limit}] [format "hold buffers %.1f%% of cell area (%d cells, %.1f um2), limit %.0f%%" \
    $hold_share $hold_cells $hold_area $hold_limit]
  set slvt_share [expr {100.0 * $slvt_cells / $cells}]
  judge [expr {$slvt_share <= $slvt_limit}] [format "SLVT cells %.1f%% of cells (%d), limit %.0f%%" \
    $slvt_share $slvt_cells $slvt_limit]
}

# Report utilization of the core
# Cells, taps and macros over the core, as sign-off counts it.
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
if {$core_area <= 0.0 || ![llength [$block getRows]]} {
  judge 0 "utilization cannot be read: $input has no core rows"
} else {
  puts [format "cell: utilization %.1f%% of a %.0f um2 core (floorplan start 52%%)" \
    [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}] $core_area]
}

if {$failures} {
  puts "cell: FAIL, $failures checks failed"
  exit 1
}
puts "cell: PASS"
