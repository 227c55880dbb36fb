# Post-route hold ECO on the routed database
#
# Run by ORFS's "run" target, so the flow's environment is set. Parasitics
# come from the detailed routes (extracted here, one SPEF for both corners).
# Hold repair inserts delay cells only, so every existing cell is locked while
# the new ones are legalized, and only nets whose pins changed are routed
# again, incrementally.

source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 5_route.odb eco.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# Parasitics of the routed database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $::env(RESULTS_DIR)/5_eco_input.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

puts "ECO: before repair"
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3

# Pins of every net before the edit
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}
set before {}
foreach net [$block getNets] {
  dict set before [$net getName] [net_pins $net]
}
set old_cells {}
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] 1
}

remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Only new cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $old_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed lose their wires and are routed again.
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "ECO: $changed nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 0
source $::env(PLATFORM_DIR)/setRC.tcl

# Fill again, as the route stage does
filler_placement $::env(FILL_CELLS)
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
