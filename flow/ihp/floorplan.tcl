# Macros, keep-outs and pins of skc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set row_height 3.78

# Macros by master
set row_banks {}
set kernel_banks {}
foreach inst [lsort -dictionary [lmap inst [$block getInsts] {$inst getName}]] {
  switch [[[$block findInst $inst] getMaster] getName] {
    RM_IHPSG13_1P_512x32_c2_bm_bist { lappend row_banks $inst }
    RM_IHPSG13_1P_256x48_c2_bm_bist { lappend kernel_banks $inst }
  }
}
if {[llength $row_banks] != 6 || [llength $kernel_banks] != 4} {
  error "expected 6 row banks and 4 kernel banks, found [llength $row_banks] and [llength $kernel_banks]"
}
set row_master [[$block findInst [lindex $row_banks 0]] getMaster]
set row_width [expr {[$row_master getWidth] / double($dbu)}]
set row_bank_height [expr {[$row_master getHeight] / double($dbu)}]
set kernel_master [[$block findInst [lindex $kernel_banks 0]] getMaster]
set kernel_width [expr {[$kernel_master getWidth] / double($dbu)}]
set kernel_height [expr {[$kernel_master getHeight] / double($dbu)}]

set halo 40.0
set channel [expr {2 * $halo}]
set clock_corridor 100.0
set island_gap 150.0

# Row banks
# All SRAM pins sit on the master's bottom edge: R0 faces them south, MX north,
# so both strips face the central channel. Macros are placed -exact, because
# snapping them to the tracks narrows the 80 um channels.
for {set i 0} {$i < 3} {incr i} {
  set x [expr {$core_left + $i * ($row_width + $channel)}]
  place_macro -macro_name [lindex $row_banks $i] -orientation R0 -exact \
    -location [list $x [expr {$core_top - $row_bank_height}]]
  set x [expr {$core_left + $clock_corridor + $i * ($row_width + $channel)}]
  place_macro -macro_name [lindex $row_banks [expr {$i + 3}]] -orientation MX -exact \
    -location [list $x $core_bottom]
}

# Kernel bank islands
# Each island is two banks back to back on the channel's centre line, lane 0
# above and lane 1 below. The gap between their backs holds no row.
set centre [expr {$core_bottom + round(($core_top - $core_bottom) / 2 / $row_height) * $row_height}]
set back_gap [expr {2 * $row_height}]
set spare [expr {$core_right - $core_left - 2 * $kernel_width - $island_gap}]
set spectral_left [expr {$core_left + round(0.75 * $spare / 0.48) * 0.48}]
set spatial_left [expr {$spectral_left + $kernel_width + $island_gap}]
foreach {upper lower} $kernel_banks left [list $spectral_left $spatial_left] {
  place_macro -macro_name $upper -orientation MX -exact -location [list $left [expr {$centre + $back_gap / 2}]]
  place_macro -macro_name $lower -orientation R0 -exact \
    -location [list $left [expr {$centre - $back_gap / 2 - $kernel_height}]]
}

# Keep-outs
cut_rows -halo_width_x $halo -halo_width_y $halo

# Pins
# Each signal port goes where the pin order table puts it: its edge, layer and
# centre along the edge, in um from the die's lower left corner. Pin shapes are
# 1 um deep and 0.3 um wide, on the Metal3 tracks of the west and east edges
# and the Metal2 tracks of the north and south edges.
set die [$block getDieArea]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set table [open $::env(SKC_PIN_ORDER)]
gets $table
set ordered {}
while {[gets $table line] >= 0} {
  lassign [split $line ,] port edge layer order position
  switch $edge {
    west  { set location [list 0 $position]; set size {1.0 0.3} }
    east  { set location [list $die_right $position]; set size {1.0 0.3} }
    north { set location [list $position $die_top]; set size {0.3 1.0} }
    south { set location [list $position 0]; set size {0.3 1.0} }
    default { error "pin order: $port has no edge $edge" }
  }
  place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
  lappend ordered $port
}
close $table

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $ordered} {
    error "port [$bterm getName] is missing from the pin order"
  }
}
