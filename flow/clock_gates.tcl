# Clock gate clones

# A gate of the RTL drives up to 640 registers spread over most of the die
# height, behind an x1 cell and a subtree of four levels of its own. Each
# gate is split here into clones of at most gate_fanout registers, placed
# among their registers, so that every clone drives its registers directly
# and stands in the register tree like a leaf buffer.
set gate_fanout 20
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]

# Split sinks into count groups by halving the longer side
# Each sink is a list of its iterm, x and y.
proc split_sinks {sinks count} {
  if {$count <= 1} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set first [expr {$count / 2}]
  set cut [expr {int(round(double([llength $sinks]) * $first / $count))}]
  return [concat \
    [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_sinks [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# Place a gate at the centre of its sinks
proc place_at_centre {inst sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  set count [llength $sinks]
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
}

# Collect the gates first, since clones join the block's instances
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set clones 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
  }

  # Swap the gate to the clone's cell
  $gate swapMaster $gate_master

  # Split the sinks, keeping the first group on the gate itself
  set count [expr {([llength $sinks] + $gate_fanout - 1) / $gate_fanout}]
  set groups [split_sinks $sinks $count]
  place_at_centre $gate [lindex $groups 0]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set clone [odb::dbInst_create $block $gate_master "[$gate getName]_clone_$index"]
    set clone_net [odb::dbNet_create $block "[$gated_net getName]_clone_$index"]
    $clone_net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$clone findITerm GCLK] connect $clone_net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $clone_net
    }
    place_at_centre $clone $group
    incr clones
  }
}
puts "gates: [llength $gates] clock gates swapped to [$gate_master getName], $clones clones of at most $gate_fanout registers added"
