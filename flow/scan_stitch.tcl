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
set total 0
dict for {clock flops} $domains {
  puts "scan: $clock has [llength $flops] scan flops"
  incr total [llength $flops]
}
set target [expr {round(double($total) / $scan_chains)}]
puts "scan: $total scan flops make $scan_chains chains of about $target"

# Order flops into chains by clock group and location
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

proc order_flops {flops strips} {
  set groups [dict create]
  foreach flop $flops {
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
  foreach inside [serpentine $centres $strips] {
    lappend ordered {*}$inside
  }
  return $ordered
}

# Keep a synchronizer's first stage off the end of a chain or segment
# Move the last flop that is no first stage to the end.
proc end_off_first_stage {order} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *first_stage* [[lindex $order $index] getName]]} break
  }
  if {$index < 0} {
    return $order
  }
  return [concat [lreplace $order $index $index] [list [lindex $order $index]]]
}

# Build the chains of each entry of the rules
# A chain of several clocks takes every flop of each clock but the last, in
# segments, and fills up with the flops of the last clock that lie nearest to
# the end of the segment before. chain_lockups holds, for each chain, the
# last flop of every segment that a lockup latch follows.
set chains {}
set chain_clocks {}
set chain_lockups {}
set taken [dict create]
foreach {clocks count} $scan_chains_by_clock {
  if {[llength $clocks] > 1} {
    if {$count != 1} {
      error "scan: a chain of clocks $clocks must stand alone, not $count times"
    }
    set order {}
    set lockups {}
    foreach clock [lrange $clocks 0 end-1] {
      set segment [end_off_first_stage [order_flops [dict get $domains $clock] 2]]
      foreach flop $segment {
        dict set taken $flop 1
      }
      lappend order {*}$segment
      lappend lockups [lindex $segment end]
    }
    lassign [[lindex $order end] getLocation] end_x end_y
    set distances {}
    foreach flop [dict get $domains [lindex $clocks end]] {
      lassign [$flop getLocation] x y
      lappend distances [list [expr {abs($x - $end_x) + abs($y - $end_y)}] $flop]
    }
    set fill {}
    foreach entry [lrange [lsort -integer -index 0 $distances] 0 [expr {$target - [llength $order] - 1}]] {
      lappend fill [lindex $entry 1]
      dict set taken [lindex $entry 1] 1
    }
    lappend order {*}[order_flops $fill 2]
    lappend chains [end_off_first_stage $order]
    lappend chain_clocks $clocks
    lappend chain_lockups $lockups
    puts "scan: chain [expr {[llength $chains] - 1}] holds [llength $order] flops of $clocks, [llength $fill] of them [lindex $clocks end]"
    continue
  }

  set pool {}
  foreach flop [dict get $domains $clocks] {
    if {![dict exists $taken $flop]} {
      lappend pool $flop
    }
  }
  set ordered [order_flops $pool [expr {2 * $count}]]
  set size [llength $ordered]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $size / $count}]
    set last [expr {($chain + 1) * $size / $count - 1}]
    lappend chains [end_off_first_stage [lrange $ordered $first $last]]
    lappend chain_clocks $clocks
    lappend chain_lockups {}
  }
}
if {[llength $chains] != $scan_chains} {
  error "scan: the rules give [llength $chains] chains, not $scan_chains"
}

# Stitch scan_in through each chain to scan_out
# A lockup latch follows the last flop of a segment, on that flop's own clock
# net, and opens while the clock is low. The next domain's first flop then
# takes the bit half a scan_clk period after its launch, which covers the
# skew between the two trees in shift. The latch is placed on the flop and
# legalized with the rest.
set latch_master [[ord::get_db] findMaster $scan_lockup_latch]
set index 0
foreach order $chains clocks $chain_clocks lockups $chain_lockups {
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
    if {$flop ni $lockups} continue

    # Put a lockup latch behind the segment's last flop
    set launch [lindex $clocks [lsearch -exact $lockups $flop]]
    set latch [odb::dbInst_create $block $latch_master "scan_lockup_${index}_$launch"]
    [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
    [$latch findITerm D] connect $previous
    set previous [odb::dbNet_create $block "scan_lockup_${index}_${launch}_q"]
    [$latch findITerm Q] connect $previous
    lassign [$flop getLocation] x y
    $latch setOrient [$flop getOrient]
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    puts "scan: chain $index: [$latch getName] after [$flop getName] on [[[$flop findITerm CLK] getNet] getName]"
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
puts $description [join {chain clock length first last lockups} \t]
set chain 0
foreach order $chains clocks $chain_clocks {
  set latches [lmap clock [lrange $clocks 0 end-1] {string cat scan_lockup_${chain}_$clock}]
  puts $description [join [list $chain [join $clocks ,] [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName] \
    [expr {[llength $latches] ? [join $latches ,] : "-"}]] \t]
  incr chain
}
close $description
set lengths [lmap order $chains {llength $order}]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "scan: [llength $chains] chains of $shortest to $longest flops, [format %.1f [expr {100.0 * ($longest - $shortest) / $longest}]]% apart"
