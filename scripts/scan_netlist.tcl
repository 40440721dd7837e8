# Scan netlist for the shift simulation

set out_dir $::env(SCAN_DIR)
read_db $::env(SCAN_ODB)
source flow/floorplan_rules.tcl
set block [ord::get_db_block]

# Count the scan flops that take SI from another flop or a port
# Before stitching, every scan flop takes its own QN on SI.
set flops 0
set stitched 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  incr flops
  set scan_net [[$inst findITerm SI] getNet]
  set own_net [[$inst findITerm QN] getNet]
  if {$scan_net ne "NULL" && $scan_net ne $own_net} {
    incr stitched
  }
}
puts "scan: $flops scan flops, $stitched take SI from a chain"
if {$flops == 0} {
  puts "scan: FAIL, the database has no scan flops"
  exit 1
}
if {$stitched == 0} {
  puts "scan: FAIL, no chains stitched (every scan flop takes its own QN on SI)"
  exit 1
}

# Read the chain description that the stitching step wrote
set arguments [list +chains=$scan_chains +balance_permille=[expr {int(round($scan_balance * 1000))}]]
set description $::env(SCAN_CHAINS)
set longest 0
if {[file readable $description]} {
  set file [open $description]
  gets $file header
  if {[lrange $header 0 2] ne {chain clock length}} {
    puts "scan: FAIL, $description does not begin with the columns chain, clock, length"
    exit 1
  }
  set rows 0
  while {[gets $file line] >= 0} {
    if {[string trim $line] eq ""} continue
    lassign [split $line "\t"] chain clock length first last lockups
    if {![string is integer -strict $chain] || ![string is integer -strict $length]} {
      puts "scan: FAIL, unreadable row in $description: $line"
      exit 1
    }

    # Find each lockup latch that the row names
    set latches {}
    foreach name [split [expr {$lockups in {"" -} ? "" : $lockups}] ,] {
      set latch [$block findInst $name]
      if {$latch eq "NULL"} {
        puts "scan: FAIL, chain $chain names the lockup latch $name, which the database does not hold"
        exit 1
      }
      lappend latches "$name ([[$latch getMaster] getName]) on [[[$latch findITerm CLK] getNet] getName]"
    }
    puts "scan: chain $chain: $length flops of $clock[expr {[llength $latches] ? ", lockup latch [join $latches {, }]" : ""}]"
    lappend arguments +expected$chain=$length
    set longest [expr {max($longest, $length)}]
    incr rows
  }
  close $file
  if {$rows != $scan_chains} {
    puts "scan: FAIL, $description describes $rows chains, the floorplan rules give $scan_chains"
    exit 1
  }
  lappend arguments +description=1
  puts "scan: $rows chains described in $description, the longest $longest flops"
} else {
  puts "scan: no chain description at $description"
}

# Shift long enough to see the longest chain twice over
set cycles [expr {max(2 * $longest, 2 * $flops / $scan_chains) + 1024}]
lappend arguments +cycles=$cycles
set file [open $out_dir/plusargs.txt w]
puts $file [join $arguments "\n"]
close $file

# Write the netlist
write_verilog $out_dir/iarb.new.v
puts "scan: wrote the netlist"
