# Scan chains by location
# Seven chains take the core tree and one the register-port tree, so no chain
# needs a lockup latch. A flop that samples the other tree or a constant, as a
# synchronizer's first stage does, is followed by the one flop it feeds where
# there is one, and no chain ends on it.

proc driver_of {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_tree {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_mux2_* { set net [[$inst findITerm A0] getNet] }
      sg13g2_slgcp_* { set net [[$inst findITerm CLK] getNet] }
      sg13g2_buf_* - sg13g2_inv_* { set net [[$inst findITerm A] getNet] }
      default { return "" }
    }
  }
  return ""
}

set block [ord::get_db_block]

# Flops by tree
set tree [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set root [clock_tree [[$inst findITerm CLK] getNet]]
  if {$root ni {clk reg_clk}} {
    error "scan flop [$inst getName] is clocked from '$root', not clk or reg_clk"
  }
  dict set tree $inst $root
}

# Flops sampling the other tree or a constant
set first_stage [dict create]
dict for {inst root} $tree {
  set source [driver_of [[$inst findITerm D] getNet]]
  if {$source eq "NULL"} {
    continue
  }
  set source_inst [$source getInst]
  set constant [string match sg13g2_tie* [[$source_inst getMaster] getName]]
  if {!$constant && (![dict exists $tree $source_inst] || [dict get $tree $source_inst] eq $root)} {
    continue
  }
  set loads [lmap iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }]
  set second NULL
  if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"
      && [dict exists $tree [[lindex $loads 0] getInst]]} {
    set second [[lindex $loads 0] getInst]
  }
  dict set first_stage $inst $second
}
set seconds [dict values $first_stage]
puts "Flops sampling the other tree or a constant: [dict size $first_stage], [llength [lsearch -all -not $seconds NULL]] paired with the flop they feed"

# Chain units: a sampling flop with the flop it feeds, or one flop
proc units_of {flops first_stage seconds} {
  set units {}
  foreach inst $flops {
    if {$inst in $seconds} {
      continue
    }
    if {[dict exists $first_stage $inst] && [dict get $first_stage $inst] ne "NULL"} {
      lappend units [list $inst [dict get $first_stage $inst]]
    } else {
      lappend units [list $inst]
    }
  }
  return $units
}

# Serpentine through strips of rows, west to east on even strips
proc serpentine {units strip} {
  set keyed {}
  foreach unit $units {
    lassign [[lindex $unit 0] getLocation] x y
    set row [expr {int($y / $strip)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

set strip [expr {60 * [$block getDbUnitsPerMicron]}]
set core_flops [lmap {inst root} $tree { if {$root ne "clk"} continue; set inst }]
set register_flops [lmap {inst root} $tree { if {$root ne "reg_clk"} continue; set inst }]
set core_units [units_of $core_flops $first_stage $seconds]
set register_units [units_of $register_flops $first_stage $seconds]

# Core chains in seven bands from west to east, of equal flop count
set core_units [lsort -integer -index 0 [lmap unit $core_units {list [lindex [[lindex $unit 0] getLocation] 0] $unit}]]
set core_units [lmap item $core_units {lindex $item 1}]
set chains {}
set band {}
set count 0
set total [llength $core_flops]
foreach unit $core_units {
  lappend band $unit
  incr count [llength $unit]
  if {$count >= $total * ([llength $chains] + 1) / 7.0 && [llength $chains] < 6} {
    lappend chains [serpentine $band $strip]
    set band {}
  }
}
lappend chains [serpentine $band $strip]
lappend chains [serpentine $register_units $strip]

# Stitching
proc port_net {name} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $name] getNet]
  set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }
  return $net
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
  }
  return [$q getNet]
}

set index 0
foreach chain $chains {
  # A chain that would end on a sampling flop ends on the nearest unit before
  # it that doesn't (the serpentine puts several sampling flops of one
  # register together, such as the register port's staging registers).
  if {[dict exists $first_stage [lindex $chain end end]]} {
    set last [llength $chain]
    for {set k [expr {$last - 2}]} {$k >= 0} {incr k -1} {
      if {![dict exists $first_stage [lindex $chain $k end]]} {
        break
      }
    }
    if {$k >= 0} {
      set chain [concat [lreplace $chain $k $k] [list [lindex $chain $k]]]
    }
  }
  set flops [concat {*}$chain]
  if {[dict exists $first_stage [lindex $flops end]]} {
    error "scan chain $index ends on [[lindex $flops end] getName], which samples the other tree or a constant"
  }
  [[lindex $flops 0] findITerm SCD] connect [port_net "scan_in\[$index\]"]
  for {set i 1} {$i < [llength $flops]} {incr i} {
    [[lindex $flops $i] findITerm SCD] connect [output_net [lindex $flops $i-1]]
  }

  # The RTL ties scan_out low: move its load from the tie cell to the last flop.
  set load [$block findBTerm "scan_out\[$index\]"]
  set net [$load getNet]
  set driver [driver_of $net]
  if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set load [[$driver getInst] findITerm A]
    set net [$load getNet]
    set driver [driver_of $net]
  }
  if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    error "scan_out\[$index\] is not tied off"
  }
  $load disconnect
  $load connect [output_net [lindex $flops end]]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
  puts "Scan chain $index: [llength $flops] flops, [dict get $tree [lindex $flops 0]] tree"
  incr index
}

# Port buffers
# The flow buffers the ports before the chains exist, so a scan port that the
# RTL left idle reaches the chain here with nothing between. Each such port
# gets a sg13g2_buf_2 beside its pin.
proc pin_location {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc add_port_buffer {bterm} {
  set block [ord::get_db_block]
  set name "[string map {[ _ ] {}} [$bterm getName]]_buffer"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  set net [$bterm getNet]
  set new_net [odb::dbNet_create $block "${name}_net"]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $new_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $new_net
  } else {
    $bterm disconnect
    $bterm connect $new_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $new_net
  }
  # Core side of the pin, legalized by detailed placement
  lassign [pin_location $bterm] x y
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set buffered 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] && ![string match scan_out* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set pins [lmap iterm [$net getITerms] { if {[$bterm getIoType] eq "INPUT" && [$iterm isOutputSignal]} continue; set iterm }]
  if {[llength $pins] == 1 && [string match sg13g2_buf_* [[[[lindex $pins 0] getInst] getMaster] getName]]} {
    continue
  }
  add_port_buffer $bterm
  incr buffered
}
puts "Scan ports: $buffered buffers added"

# SRAM read buffers go in at the same point.
source [file join [file dirname [info script]] sram_buffers.tcl]
