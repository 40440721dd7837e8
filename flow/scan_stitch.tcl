# Scan chain stitching

source flow/floorplan_rules.tcl
set block [ord::get_db_block]

# Collect the flops of each clock domain
# Walk forward from the functional clock port through the clock mux, buffers
# and clock gates, and stop at the clock pins of the registers.
proc domain_flops {port} {
  set block [ord::get_db_block]
  set flops {}
  set queue [list [[$block findBTerm $port] getNet]]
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
      if {[string match SDFH* $master]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend flops $inst
        }
      } elseif {[[$inst getMaster] isBlock] || [string match DFF* $master]} {
        continue
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $flops
}

set domains [dict create rx_clk [domain_flops rx_clk] clk_core [domain_flops clk_core]]
dict for {clock flops} $domains {
  puts "scan: $clock has [llength $flops] scan flops in [dict get $scan_chains_by_clock $clock] chains"
}

# Order each domain's flops into chains by clock group and location
# Flops are grouped by the net on their clock pin, which is a clock gate's
# output or the domain's ungated root, so that after the tree is built a
# chain crosses from one subtree to another only where one group ends.
# Neighbours on subtrees of different latency made about 12,000 scan hold
# misses (run cts-01) when the chains were ordered by location alone.
# Groups follow each other by their centre, in strips across the die that
# run north and south in turn; inside a group the flops run the same way in
# strips of about 64 flops.
proc serpentine {entries strips} {
  # entries: {x y item}; returns the items in strips by x, alternating in y
  set by_x [lsort -integer -index 0 $entries]
  set size [llength $by_x]
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set part [lrange $by_x [expr {$strip * $size / $strips}] [expr {($strip + 1) * $size / $strips - 1}]]
    if {$strip % 2} {
      set part [lsort -integer -decreasing -index 1 $part]
    } else {
      set part [lsort -integer -index 1 $part]
    }
    foreach entry $part {
      lappend order [lindex $entry 2]
    }
  }
  return $order
}

set chains {}
set chain_clocks {}
foreach {clock count} $scan_chains_by_clock {
  set groups [dict create]
  foreach flop [dict get $domains $clock] {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set centres {}
  dict for {net members} $groups {
    set placed {}
    set sum_x 0
    set sum_y 0
    foreach flop $members {
      lassign [$flop getLocation] x y
      lappend placed [list $x $y $flop]
      incr sum_x $x
      incr sum_y $y
    }
    set size [llength $members]
    set inside [serpentine $placed [expr {max(1, $size / 64)}]]
    lappend centres [list [expr {$sum_x / $size}] [expr {$sum_y / $size}] $inside]
  }
  set ordered {}
  foreach inside [serpentine $centres [expr {2 * $count}]] {
    lappend ordered {*}$inside
  }
  puts "scan: $clock has [dict size $groups] clock groups"
  set size [llength $ordered]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $size / $count}]
    set last [expr {($chain + 1) * $size / $count - 1}]
    set order [lrange $ordered $first $last]

    # Keep a synchronizer's first stage off the end of the chain
    # Move the last flop that is no first stage to the end.
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
      if {![string match *first_stage* [[lindex $order $index] getName]]} break
    }
    if {$index >= 0} {
      set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    }
    lappend chains $order
    lappend chain_clocks $clock
  }
}

# Stitch scan_in through each chain to scan_out
set index 0
foreach order $chains {
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set previous [$in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_port connect $previous
  }
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # Move scan_out from its tie to the chain's last QN
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set old_net [$out_port getNet]
  $out_port disconnect
  $out_port connect $previous
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    foreach iterm [$old_net getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set tie_net [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
          odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
          odb::dbNet_destroy $tie_net
        }
      }
    }
    odb::dbNet_destroy $old_net
  }
  incr index
}

# Describe and report the chains
set description [open $::env(FLOW_DIR)/scan_chains.tsv w]
puts $description [join {chain clock length first last} \t]
set chain 0
foreach order $chains clock $chain_clocks {
  puts $description [join [list $chain $clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]] \t]
  incr chain
}
close $description
set lengths [lmap order $chains {llength $order}]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "scan: [llength $chains] chains of $shortest to $longest flops, [format %.1f [expr {100.0 * ($longest - $shortest) / $longest}]]% apart"
