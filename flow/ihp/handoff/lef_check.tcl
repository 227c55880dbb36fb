# Read-back of the LEF abstract

read_lef $::env(TECH_LEF)
read_lef $::env(HANDOFF_DIR)/skc.lef

set master ""
foreach library [[ord::get_db] getLibs] {
  if {[set found [$library findMaster skc]] ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  error "skc.lef holds no macro skc"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
puts [format "LEF skc: outline %.2f x %.2f um, %d pins" \
  [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] [llength [$master getMTerms]]]

# Pin order table
set table [open $::env(HANDOFF_PIN_ORDER)]
gets $table
set expected {}
while {[gets $table line] >= 0} {
  lassign [split $line ,] port edge layer order position
  dict set expected $port [list $edge $layer $position]
}
close $table

set failures {}
set shapes {}
set sides {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      dict lappend shapes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$mterm getSigType] ne "SIGNAL"} {
        dict incr supplies "$name [$mterm getSigType] $layer"
        continue
      }
      # Edge and position along it
      if {[$box xMin] == 0} {
        set edge west
        set position [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      } elseif {[$box xMax] == $width} {
        set edge east
        set position [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      } elseif {[$box yMin] == 0} {
        set edge south
        set position [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      } elseif {[$box yMax] == $height} {
        set edge north
        set position [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      } else {
        lappend failures "$name is not on an edge"
        continue
      }
      dict incr sides "$edge $layer"
      if {![dict exists $expected $name]} {
        lappend failures "$name is not in the pin order table"
        continue
      }
      lassign [dict get $expected $name] want_edge want_layer want_position
      if {$edge ne $want_edge || $layer ne $want_layer || abs($position - $want_position) > 0.005} {
        lappend failures [format "%s on %s %s at %.3f, the table has %s %s at %s" \
          $name $edge $layer $position $want_edge $want_layer $want_position]
      }
      dict unset expected $name
    }
  }
}
foreach name [dict keys $expected] {
  lappend failures "$name of the pin order table has no pin"
}
dict for {side count} $sides {
  puts "signal pins: $side $count"
}

# Supply pins
foreach {net type} {VDD POWER VSS GROUND} {
  if {![dict exists $supplies "$net $type TopMetal1"]} {
    lappend failures "no $type pin $net on TopMetal1"
  }
}
dict for {key count} $supplies {
  lassign $key net type layer
  puts "supply pin: $net ($type) on $layer, $count shapes"
  if {$layer ne "TopMetal1"} {
    lappend failures "supply pin $net has shapes on $layer"
  }
}

# Obstructions, none of them over a pin of their layer
set blocked {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  dict incr blocked $layer
  foreach pin [expr {[dict exists $shapes $layer] ? [dict get $shapes $layer] : {}}] {
    lassign $pin x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend failures [format "obstruction on %s over a pin at %.2f %.2f" $layer \
        [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
    }
  }
}
dict for {layer count} $blocked {
  puts "obstruction: $layer, $count rectangles"
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  if {![dict exists $blocked $layer]} {
    lappend failures "no obstruction on $layer"
  }
}

# TopMetal2 belongs to the chip
set top_shapes [expr {([dict exists $shapes TopMetal2] ? [llength [dict get $shapes TopMetal2]] : 0) \
  + ([dict exists $blocked TopMetal2] ? [dict get $blocked TopMetal2] : 0)}]
puts "TopMetal2 shapes: $top_shapes"
if {$top_shapes} {
  lappend failures "$top_shapes shapes on TopMetal2"
}

foreach failure $failures {
  puts "FAIL  $failure"
}
if {[llength $failures]} {
  error "LEF read-back: [llength $failures] failures"
}
puts "LEF read-back: pass"
