# After the tree: fanout split, tap balancing, then port budgets and repair
# against the built tree

# Clock buffers over the fanout limit
# The tree builder's first buffer below a clock gate can drive up to 16 leaf
# buffers against Liberty's fanout limit of 8. Such a buffer gets twins of the
# same size on the same input, and the loads are shared out in runs along the
# longer side of their spread, at most the limit to each.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set twins 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads {}
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      } elseif {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {[llength $loads] <= $limit || $driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
      puts "Clock fanout: [$net getName] drives [llength $loads] pins from [$inst getName] ([$master getName]), no buffer, left as it is"
      continue
    }
    set input [[$inst findITerm A] getNet]
    set points [lmap load $loads {
      lassign [$load getAvgXY] found x y
      list $x $y $load
    }]
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 2}]
    set parts [expr {int(ceil([llength $sorted] / double($limit)))}]
    set size [expr {int(ceil([llength $sorted] / double($parts)))}]
    lassign [$inst getLocation] x y
    for {set part 1} {$part < $parts} {incr part} {
      set name "[$inst getName]_twin$part"
      set twin [odb::dbInst_create $block $master $name]
      [$twin findITerm A] connect $input
      set twin_net [odb::dbNet_create $block "[$net getName]_twin$part"]
      $twin_net setSigType CLOCK
      [$twin findITerm X] connect $twin_net
      $twin setLocation $x $y
      $twin setPlacementStatus PLACED
      foreach load [lrange $sorted [expr {$part * $size}] [expr {($part + 1) * $size - 1}]] {
        $load disconnect
        $load connect $twin_net
      }
      incr twins
    }
    set fanout [llength [lmap iterm [$input getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]]
    if {$fanout > $limit} {
      error "splitting [$inst getName] leaves its input net [$input getName] at a fanout of $fanout"
    }
    puts "Clock fanout: [$net getName] had [llength $loads] loads, now $parts buffers of at most $size"
  }
  puts "Clock fanout: $twins twin buffers"
}
split_clock_fanout 8

# Taps balanced with the tree as built
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_balance.tcl]

# Port budgets against the balanced tree
# ORFS has dropped SDC_FILE by this step, so the flow passes the path as
# SKC_SDC. With ::clock_tree_built set, at_mean_arrival adds the reference pin.
set ::clock_tree_built 1
read_sdc $::env(SKC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup and hold repair
repair_timing_helper
detailed_placement
check_placement -verbose

# Tree figures for the run record
report_clock_skew -setup
report_clock_min_period
estimate_parasitics -placement
source [file join [file dirname [info script]] stage_timing.tcl]
