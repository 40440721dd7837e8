# Macro clocks and scheduled offsets

# List the nets of the tree that grew from one clock driver, each with the
# name of its driving pin and the driver's place
proc tree_nets {root_iterm} {
  set found {}
  set queue [list $root_iterm]
  while {[llength $queue]} {
    set driver [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [$driver getNet]
    if {$net eq "NULL"} continue
    set inst [$driver getInst]
    lassign [$inst getLocation] x y
    # Only nets that a tree buffer drives take a macro. The clock mux's own
    # net, loaded with three FIFO macros' write clocks, slowed the root of
    # rx_clk by 600 ps (review row P6).
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend found [list $net "[$inst getName]/[[$driver getMTerm] getName]" $x $y]
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set buffer [$load getInst]
      if {[string match BUF* [[$buffer getMaster] getName]]} {
        lappend queue [$buffer findITerm Y]
      }
    }
  }
  return $found
}

# Clock arrival at a pin at one corner, in ps
proc clock_arrival_at {pin corner} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  dict for {clock corners} $times {
    if {[dict exists $corners $corner]} {
      return [list $clock [sta::time_sta_ui [dict get $corners $corner]]]
    }
  }
  return {}
}

# Hang a clock sink on the tree net that brings its target arrival
# Each net is scored by how far its driver's arrival at SS lies from the
# target, plus 0.5 ps for each um between driver and sink, so that a near
# net wins among nets of like arrival.
proc hang_sink {iterm nets target} {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_score 0
  foreach candidate $nets {
    lassign $candidate net driver_pin driver_x driver_y arrival
    set distance [ord::dbu_to_microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
    set score [expr {abs($arrival - $target) + 0.5 * $distance}]
    if {$best eq "" || $score < $best_score} {
      set best $net
      set best_score $score
    }
  }
  $iterm disconnect
  $iterm connect $best
}

# Read the arrivals at SS of the nets of the tree below a driver, once
set clock_trees {}
set means {}
proc tree_of {driver} {
  global clock_trees means
  set key "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  if {[dict exists $clock_trees $key]} {
    return [dict get $clock_trees $key]
  }
  set nets {}
  set clock ""
  foreach candidate [tree_nets $driver] {
    set arrival [clock_arrival_at [get_pins [lindex $candidate 1]] SS]
    if {![llength $arrival]} continue
    lassign $arrival clock time
    lappend nets [concat $candidate [list $time]]
  }
  if {$clock ne "" && ![dict exists $means $clock]} {
    dict set means $clock [mean_clock_arrival $clock SS]
  }
  dict set clock_trees $key [list $clock $nets]
  return [list $clock $nets]
}
sta::worst_slack_cmd max

# Collect the scheduled offset of each sink
set scheduled {}
foreach entry $skew_schedule {
  foreach pin [dict get $entry pins] {
    dict set scheduled [get_full_name $pin] [dict get $entry ss_ps]
  }
}

# Collect each macro clock pin with its tree and its target arrival at SS
# The target is the registers' mean arrival plus any scheduled offset.
set sinks {}
foreach entry $macro_clocks {
  lassign $entry iterm driver
  lassign [tree_of $driver] clock nets
  if {![llength $nets]} {
    puts "skew: no buffered tree net below [[$driver getInst] getName], so [[$iterm getInst] getName] goes back on its driver's net"
    $iterm connect [$driver getNet]
    continue
  }
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set offset [expr {[dict exists $scheduled $name] ? [dict get $scheduled $name] : 0}]
  lappend sinks [list $iterm $nets [expr {[dict get $means $clock] + $offset}]]
}

# Hang each macro, then correct by the miss that the timer measures
# A driver's arrival leaves out the wire to the pin and the pin's own load,
# so a second pass aims each missed pin by its first miss. Registers are
# not moved here, because moving a thousand of them shifts the arrivals of
# every net they join.
for {set pass 1} {$pass <= 2} {incr pass} {
  foreach sink $sinks {
    lassign $sink iterm nets target
    hang_sink $iterm $nets $target
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set corrected {}
  set missed 0
  foreach sink $sinks {
    lassign $sink iterm nets target
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    lassign [clock_arrival_at $pin SS] clock time
    set miss [expr {$time - $target}]
    if {abs($miss) > 10} {
      incr missed
      set target [expr {$target - $miss}]
    }
    lappend corrected [list $iterm $nets $target]
  }
  puts "skew: pass $pass hung [llength $sinks] macro clock pins, $missed more than 10 ps from their target"
  set sinks $corrected
}

# Report achieved offsets against the schedule
# Each offset is a sink's clock arrival less the mean arrival at the
# registers of its clock, at each corner.
proc report_skew_schedule {} {
  global skew_schedule
  sta::worst_slack_cmd max
  set means {}
  foreach entry $skew_schedule {
    foreach corner {SS FF} {
      set wanted [dict get $entry [string tolower $corner]_ps]
      set offsets {}
      foreach pin [dict get $entry pins] {
        set arrival [clock_arrival_at $pin $corner]
        if {![llength $arrival]} continue
        lassign $arrival clock time
        if {![dict exists $means $clock,$corner]} {
          dict set means $clock,$corner [mean_clock_arrival $clock $corner]
        }
        lappend offsets [expr {$time - [dict get $means $clock,$corner]}]
      }
      if {![llength $offsets]} {
        puts "skew: [dict get $entry name] $corner: no arrival found"
        continue
      }
      set low [tcl::mathfunc::min {*}$offsets]
      set high [tcl::mathfunc::max {*}$offsets]
      set miss [expr {max(abs($low - $wanted), abs($high - $wanted))}]
      puts [format "skew: %s %s: scheduled %d ps, achieved %.0f to %.0f ps, %s" \
        [dict get $entry name] $corner $wanted $low $high [expr {$miss <= 15 ? "within 15 ps" : "off by [format %.0f $miss] ps"}]]
    }
  }
}
report_skew_schedule
