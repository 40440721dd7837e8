# Clock buffers beside the M5 straps
#
# The M1 and M2 rails are 18 nm wide, and where a row ends at a macro halo
# beyond the last M5 pair they feed a cell over up to 5 um of rail. Two
# BUFx16f clock branches 4.8 um east of the last VDD strap, beside a line
# buffer, dropped 9.49 mV (1.36%) against the block's 1.25% (run
# signoff-05). Inside the grid no cell is more than 2.7 um from a strap.
# move_clock_buffers_to_straps moves each trunk and branch buffer (BUFx16f,
# BUFx24) that lies more than 2.8 um from the nearest M5 strap of VDD that
# crosses its row's rails onto that strap. The leaf and macro buffers (BUFx12f) stay: those
# beside macros were 161 with them. The clock stage calls it on the built
# tree, before legalization; the ECO called it on the routed database.
# It returns the names of the moved instances.

proc vdd_m5_straps {} {
  set straps {}
  foreach wire [[[ord::get_db_block] findNet VDD] getSWires] {
    foreach box [$wire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ne "M5"} continue
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
  }
  return $straps
}

# Row segment under an instance, as {x0 x1 site_width origin_x orient}, or ""
proc row_under {inst} {
  set box [$inst getBBox]
  foreach row [[ord::get_db_block] getRows] {
    set rbox [$row getBBox]
    if {[$rbox yMin] != [$box yMin]} continue
    if {[$box xMax] <= [$rbox xMin] || [$box xMin] >= [$rbox xMax]} continue
    return [list [$rbox xMin] [$rbox xMax] [[$row getSite] getWidth] [lindex [$row getOrigin] 0] [$row getOrient]]
  }
  return ""
}

# Distance in dbu from an instance's centre to the nearest M5 strap of VDD
# that crosses the rails of its row, and that strap's x, or "" where none
# does. A strap past the row's end, over a macro halo, feeds no cell of the
# row.
proc strap_distance {inst straps} {
  set box [$inst getBBox]
  set row [row_under $inst]
  if {![llength $row]} {
    return ""
  }
  lassign $row rx0 rx1
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set nearest {}
  foreach strap $straps {
    lassign $strap x y0 y1
    if {$y0 > [$box yMin] || $y1 < [$box yMax]} continue
    if {$x < $rx0 || $x > $rx1} continue
    if {![llength $nearest] || abs($x - $centre) < abs([lindex $nearest 0] - $centre)} {
      set nearest [list $x]
    }
  }
  if {![llength $nearest]} {
    return ""
  }
  return [list [expr {abs([lindex $nearest 0] - $centre)}] [lindex $nearest 0]]
}

proc is_trunk_buffer {inst} {
  return [expr {[string match clock_* [$inst getName]] && [regexp {^BUFx(16f|24)_} [[$inst getMaster] getName]]}]
}

proc move_clock_buffers_to_straps {prefix} {
  set block [ord::get_db_block]
  set straps [vdd_m5_straps]
  if {![llength $straps]} {
    error "$prefix: no M5 strap of VDD found"
  }
  set reach [ord::microns_to_dbu 2.8]
  set moved {}
  foreach inst [$block getInsts] {
    if {![is_trunk_buffer $inst]} continue
    set found [strap_distance $inst $straps]
    if {![llength $found]} continue
    lassign $found distance strap_x
    if {$distance <= $reach} continue
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    lassign [row_under $inst] rx0 rx1 site origin
    # Centre the cell on the strap, on the site grid and inside the row
    set target [expr {$strap_x - $width / 2}]
    set target [expr {$origin + round(double($target - $origin) / $site) * $site}]
    set target [expr {max($rx0, min($rx1 - $width, $target))}]
    lassign [$inst getLocation] x y
    $inst setLocation $target $y
    puts [format "%s: %s moved from x = %.3f um to %.3f um, beside the M5 strap at %.3f um" \
      $prefix [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $target] [ord::dbu_to_microns $strap_x]]
    lappend moved [$inst getName]
  }
  puts "$prefix: [llength $moved] clock buffers moved off rail ends"
  return $moved
}

# Trunk and branch buffers still more than 2.8 um from a strap, after
# legalization; the stage stops on any, since each is an IR-drop miss
proc check_clock_buffers_at_straps {prefix} {
  set block [ord::get_db_block]
  set straps [vdd_m5_straps]
  set reach [ord::microns_to_dbu 2.8]
  set far 0
  foreach inst [$block getInsts] {
    if {![is_trunk_buffer $inst]} continue
    set found [strap_distance $inst $straps]
    if {![llength $found]} continue
    if {[lindex $found 0] > $reach} {
      puts [format "%s: %s is %.3f um from the nearest M5 strap" $prefix [$inst getName] \
        [ord::dbu_to_microns [lindex $found 0]]]
      incr far
    }
  }
  if {$far} {
    error "$prefix: $far trunk or branch clock buffers lie more than 2.8 um from an M5 strap of VDD"
  }
  puts "$prefix: every trunk and branch clock buffer lies within 2.8 um of an M5 strap of VDD"
}
