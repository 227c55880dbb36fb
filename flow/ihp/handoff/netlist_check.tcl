# Read-back of both netlists (yosys -c)

set in [open $::env(HANDOFF_WORK)/macros.txt]
set macros [read $in]
close $in

foreach {netlist supplies} {skc.v 0 skc_pwr.v 1} {
  yosys design -reset
  yosys read_verilog $::env(HANDOFF_DIR)/$netlist
  yosys hierarchy -top skc
  yosys stat
  foreach {master count} $macros {
    yosys select -assert-count $count t:$master
  }
  foreach net {VDD VSS} {
    yosys select -assert-count $supplies x:$net
  }
  yosys log "netlist read-back: $netlist, [expr {$supplies ? "with" : "without"}] VDD and VSS ports, macros as in the database"
}
