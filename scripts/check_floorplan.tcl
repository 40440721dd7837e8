# Floorplan and scan rule check

set flow_dir $::env(FLOW_DIR)
set rules $::env(RULES)
puts "check: rules from $rules"
source $rules
read_db $flow_dir/$::env(STAGE).odb
set block [ord::get_db_block]
set failures 0
set opened 0

# Read the rules that stand open in the pending list
set open_rules {}
if {[file exists signoff/pending]} {
  set pending [open signoff/pending]
  foreach line [split [read $pending] "\n"] {
    if {[regexp {^check-floorplan/(\S+)} $line -> open_rule]} {
      lappend open_rules $open_rule
    }
  }
  close $pending
}

# A missed rule that the pending list holds is reported open, not passed
proc verdict {rule passed detail} {
  global failures open_rules
  if {$passed} {
    puts "check: PASS $rule: $detail"
  } elseif {$rule in $open_rules} {
    puts "check: OPEN $rule: $detail (listed in signoff/pending)"
    incr ::opened
  } else {
    puts "check: FAIL $rule: $detail"
    incr failures
  }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# Die shape
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set ratio [expr {$die_height / $die_width}]
verdict aspect_ratio [expr {abs($ratio - $aspect_ratio) < 0.005}] \
  [format "die %.2f x %.2f um, height %.3f times the width (rule %.3f)" $die_width $die_height $ratio $aspect_ratio]

# Utilization at sizing and after placement
# The core was sized from the synthesized netlist, and placement adds scan,
# buffers and taps on top of that.
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set stat [open $flow_dir/synth_stat.txt]
set synth_area ""
foreach line [split [read $stat] \n] {
  regexp {Chip area for module '\\iarb': ([0-9.]+)} $line -> synth_area
}
close $stat
if {$synth_area eq ""} {
  verdict utilization 0 "no chip area in $flow_dir/synth_stat.txt"
} else {
  set sized [expr {$synth_area / $core_area}]
  verdict utilization [expr {abs($sized - $utilization) < 0.01}] \
    [format "synthesized netlist fills %.1f%% of the core (rule %.0f%%)" [expr {100 * $sized}] [expr {100 * $utilization}]]
}
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set placed [expr {$placed_area / $core_area}]
verdict placed_utilization [expr {$placed < 0.70}] \
  [format "placed instances fill %.1f%% of the core (at most 70%%)" [expr {100 * $placed}]]

# Macros by group, with the side their pins face
# Every macro's pins lie on the west edge of its LEF, so R0 and MX face
# west and MY and R180 face east.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set grouped {}
foreach {group master pattern count facing} $macro_groups {
  set members {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]
        && [lsearch -exact $grouped $inst] < 0} {
      lappend members $inst
    }
  }
  lappend grouped {*}$members
  verdict macro_count_$group [expr {[llength $members] == $count}] "[llength $members] of $master (rule $count)"
  if {![llength $members]} continue
  set centre 0.0
  foreach inst $members {
    set box [$inst getBBox]
    set centre [expr {$centre + ([microns [$box xMin]] + [microns [$box xMax]]) / 2.0 / [llength $members]}]
  }
  set wrong {}
  foreach inst $members {
    set box [$inst getBBox]
    set orientation [$inst getOrient]
    set faces [expr {$orientation in {MY R180} ? "east" : ($orientation in {R0 MX} ? "west" : "none")}]
    set wanted $facing
    if {$facing eq "centre"} {
      set middle [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2.0}]
      set wanted [expr {$middle < $centre ? "east" : "west"}]
    }
    if {$faces ne $wanted || [$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      lappend wrong "[$inst getName] $orientation [$inst getPlacementStatus]"
    }
  }
  verdict macro_orientation_$group [expr {![llength $wrong]}] \
    [expr {[llength $wrong] ? [join $wrong ", "] : "pins face $facing, placement fixed"}]
}
verdict macro_groups [expr {[llength $grouped] == [llength $macros]}] \
  "[llength $grouped] of [llength $macros] macros belong to a group"

# Macros inside the core, apart from each other
set outside {}
set overlaps {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend overlaps [$inst getName]
    }
  }
}
verdict macros_in_core [expr {![llength $outside]}] [expr {[llength $outside] ? [join $outside ", "] : "[llength $macros] macros inside the core"}]
verdict macros_apart [expr {![llength $overlaps]}] [expr {[llength $overlaps] ? [join $overlaps ", "] : "no macro overlaps another"}]

# Keep-outs: no standard cell within the halo of a macro
set halo [ord::microns_to_dbu $macro_halo]
set intruders 0
set example ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax]
        && [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      incr intruders
      set example "[$inst getName] near [$macro getName]"
      break
    }
  }
}
verdict macro_halo [expr {$intruders == 0}] \
  [expr {$intruders ? "$intruders cells inside a halo, such as $example" : "no cell within $macro_halo um of a macro"}]

# Pin sides
set misplaced {}
set unmatched {}
set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lappend signal_ports $bterm
}
foreach bterm $signal_ports {
  set name [$bterm getName]
  set wanted ""
  foreach {pattern edge} $pin_edges {
    if {[string match $pattern $name]} {
      set wanted $edge
      break
    }
  }
  if {$wanted eq ""} {
    lappend unmatched $name
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  switch $wanted {
    west  { set on_edge [expr {[$box xMin] == [$die xMin]}] }
    east  { set on_edge [expr {[$box xMax] == [$die xMax]}] }
    south { set on_edge [expr {[$box yMin] == [$die yMin]}] }
    north { set on_edge [expr {[$box yMax] == [$die yMax]}] }
  }
  if {!$on_edge} {
    lappend misplaced "$name not on the $wanted edge"
  }
}
verdict pin_rules [expr {![llength $unmatched]}] \
  [expr {[llength $unmatched] ? "no edge for [join $unmatched {, }]" : "every port has an edge"}]
verdict pin_sides [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] ports misplaced, such as [lindex $misplaced 0]" : "[llength $signal_ports] ports on their edges"}]

# Routing layers
set tech [ord::get_db_tech]
lassign $signal_layers lowest highest
set lowest_level [[$tech findLayer $lowest] getRoutingLevel]
set highest_level [[$tech findLayer $highest] getRoutingLevel]
verdict signal_layers [expr {$lowest_level >= 1 && $highest eq "M7"}] "signals on $lowest to $highest (rule M1 to M7)"
set high_pins {}
foreach bterm $signal_ports {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level < $lowest_level || $level > $highest_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
verdict pin_layers [expr {![llength $high_pins]}] \
  [expr {[llength $high_pins] ? "[llength $high_pins] pins outside $lowest to $highest" : "every pin on $lowest to $highest"}]

# Map each flop to the functional clock that reaches it
# Walk forward from each clock port through the clock mux, buffers and
# clock gates, and stop at the registers and macros.
set flop_clock {}
foreach clock {clk_core rx_clk} {
  set queue [list [[$block findBTerm $clock] getNet]]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] || [string match DFF* $master] || [string match DLL* $master]
          || [[$inst getMaster] isBlock]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          dict lappend flop_clock [$inst getName] $clock
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}

# Name the clock of one flop
proc clock_root {inst} {
  global flop_clock
  if {![dict exists $flop_clock [$inst getName]]} {
    return ""
  }
  return [join [dict get $flop_clock [$inst getName]] +]
}

# Follow a net through buffers and lockup latches to the scan inputs and ports it reaches
proc scan_loads {net} {
  set flops {}
  set ports {}
  set latches {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend ports {*}[$net getBTerms]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[string match BUF* $master] || [string match HB* $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[string match DLL* $master] && [[$iterm getMTerm] getName] eq "D"} {
        lappend latches $inst
        lappend queue [[$inst findITerm Q] getNet]
      }
    }
  }
  return [list $flops $ports $latches]
}

# Trace each scan chain from scan_in to scan_out
# A chain runs through its clocks in segments, in the order of the rules.
# Each change of clock needs a lockup latch on the launching clock, and no
# clock may come back once its segment has ended.
set chain_clocks {}
foreach {clocks count} $scan_chains_by_clock {
  lappend chain_clocks {*}[lrepeat $count $clocks]
}
set chain_lengths {}
set chain_faults {}
set domain_faults {}
set mixed_chains {}
set on_chain {}
for {set index 0} {$index < $scan_chains} {incr index} {
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL" || [$in_port getNet] eq "NULL"} {
    lappend chain_faults "chain $index has no ports"
    continue
  }
  set net [$in_port getNet]
  set length 0
  set segments {}
  set last ""
  set reached_out 0
  while {1} {
    lassign [scan_loads $net] flops ports latches
    if {[lsearch -exact $ports $out_port] >= 0} {
      set reached_out 1
    }
    if {[llength $flops] > 1} {
      lappend chain_faults "chain $index forks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
    }
    set next [lindex $flops 0]
    if {$next eq ""} break
    if {[dict exists $on_chain [$next getName]]} {
      lappend chain_faults "chain $index loops at [$next getName]"
      break
    }
    dict set on_chain [$next getName] $index
    incr length

    # Start a segment at each change of clock
    set clock [clock_root $next]
    if {![llength $segments]} {
      lappend segments $clock 1
    } elseif {[lindex $segments end-1] eq $clock} {
      lset segments end [expr {[lindex $segments end] + 1}]
    } else {
      set launch [lindex $segments end-1]
      set where "[$last getName] ($launch) to [$next getName] ($clock)"
      if {[dict exists [lrange $segments 0 end-2] $clock]} {
        lappend domain_faults "chain $index comes back to $clock at $where"
      }
      if {![llength $latches]} {
        lappend domain_faults "chain $index changes clock from $where without a lockup latch"
      }
      foreach latch $latches {
        if {[clock_root $latch] ne $launch} {
          lappend domain_faults "chain $index has [$latch getName] on [clock_root $latch], not on $launch, from $where"
        }
      }
      lappend segments $clock 1
    }
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  lappend chain_lengths $length
  if {!$reached_out} {
    lappend chain_faults "chain $index does not reach scan_out\[$index\]"
  }
  set clocks [lmap {clock count} $segments {set clock}]
  if {$clocks ne [lindex $chain_clocks $index]} {
    lappend domain_faults "chain $index runs through [join $clocks {, }], not [join [lindex $chain_clocks $index] {, }]"
  }
  if {[llength $clocks] > 1} {
    lappend mixed_chains "chain $index [join [lmap {clock count} $segments {string cat "$clock $count"}] {, }]"
  }
  if {$last ne "" && [string match *first_stage* [$last getName]]} {
    lappend chain_faults "chain $index ends on [$last getName]"
  }
}

# Count scan flops left off the chains and flops that should not be on one
set off_chain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && ![dict exists $on_chain [$inst getName]]} {
    incr off_chain
  }
  if {[string match DFF* $master]} {
    if {![string match *reset* [$inst getName]]} {
      lappend chain_faults "[$inst getName] is a $master without scan"
    }
  }
}
verdict scan_chain_count [expr {[llength $chain_lengths] == $scan_chains}] "[llength $chain_lengths] chains (rule $scan_chains)"
verdict scan_chains_whole [expr {![llength $chain_faults] && $off_chain == 0}] \
  [expr {[llength $chain_faults] || $off_chain ? "$off_chain scan flops off every chain; [join [lrange $chain_faults 0 4] {; }]" : "every scan flop on one chain, no chain ends on a first stage"}]
set detail "every chain runs through its planned clocks in one segment each, with a lockup latch at each change"
if {[llength $mixed_chains]} {
  append detail " ([join $mixed_chains {; }])"
}
if {[llength $domain_faults]} {
  set detail [join [lrange $domain_faults 0 4] {; }]
}
verdict scan_domains [expr {![llength $domain_faults]}] $detail
if {[llength $chain_lengths]} {
  set longest [tcl::mathfunc::max {*}$chain_lengths]
  set shortest [tcl::mathfunc::min {*}$chain_lengths]
  set spread [expr {$longest ? double($longest - $shortest) / $longest : 1.0}]
  verdict scan_balance [expr {$longest > 0 && $spread <= $scan_balance}] \
    [format "chains of %d to %d flops, %.1f%% apart (rule %.0f%%)" $shortest $longest [expr {100 * $spread}] [expr {100 * $scan_balance}]]
}

# Verdict
if {$failures} {
  puts "check: $failures rules failed"
  exit 1
}
if {$opened} {
  puts "check: every rule passed but $opened, which stand open"
} else {
  puts "check: every rule passed"
}
