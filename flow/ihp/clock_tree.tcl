# After the tree: tap balancing, then port budgets and repair against the built tree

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
