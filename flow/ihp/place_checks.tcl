# Placement checks

# Unconstrained endpoints
# check_setup returns 1 when it finds nothing.
if {![check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops]} {
  error "check_setup found unconstrained endpoints, unclocked registers, loops or bad generated clocks"
}

# Legal placement
# check_placement stops the stage on cells that overlap or leave their rows, but
# it passes two fixed macros on top of each other, so those are checked here.
check_placement -verbose
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
foreach macro $macros {
  set box [$macro getBBox]
  if {![$macro isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$macro getName] is not fixed inside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros [$macro getName] and [$other getName] overlap"
    }
  }
}

# Supplies
# Cells added since the grid was built are joined by the stored rules first, so a
# pin left open here matches no rule.
global_connect
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr open
    }
  }
}
if {$open != 0} {
  error "$open supply pins unconnected"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Placed timing
# ORFS's detailed placement step reads the platform's nominal wire rules again,
# so the corner rules are read once more before the estimate.
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
source [file join [file dirname [info script]] stage_timing.tcl]
report_tns -digits 3
report_wns -digits 3
report_checks -path_delay max -group_path_count 5 -format end -scenes slow
