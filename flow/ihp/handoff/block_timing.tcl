# Block timing of a few ports at one corner, for model_check
#
# A session of its own, with every load set before the first timing query:
# OpenSTA does not time an output's driver again when the load of its port
# changes later in a session. The block is timed with the functional SDC
# without port drive, as the model is written.
#
# At an output port with extracted parasitics, OpenSTA loads the driver with
# the larger of the port's wire and its set_load, not with their sum, while
# the chip's timing adds the model's pin capacitance (the same wire) to its
# own load. So each compared output gets the SDC's load plus its wire
# (port_wire_CORNER.txt, from timing_model.tcl), and the model is read at the
# same sum.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] .. sdc_strict.tcl]
set corner $::env(HANDOFF_CORNER)
load_corners $corner

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_WORK)/model_[file tail $::env(HANDOFF_SDC)]
read_sdc $::env(HANDOFF_WORK)/model_loads.sdc
set_propagated_clock [all_clocks]

set wires [dict create]
set in [open $::env(HANDOFF_WORK)/port_wire_$corner.txt]
foreach line [split [string trim [read $in]] \n] {
  lassign $line port wire
  dict set wires $port $wire
}
close $in
set loads [dict create]
dict for {port wire} $wires {
  set load [expr {[sta::port_ext_pin_cap [get_ports $port] max] * 1e12}]
  dict set loads $port $load
  set_load -pin_load [expr {$load + $wire}] [get_ports $port]
  puts "block load: $port [format %.4f $load] pF from the SDC and [format %.4f $wire] pF of wire"
}

# Setup and hold count from the port to the capture edge, as the model's
# checks do (the next edge for setup, the same edge for hold), and the
# outputs from the launch edge at time 0.
proc port_timing {kind port} {
  switch $kind {
    setup { set options [list -from [get_ports $port] -path_delay max] }
    hold { set options [list -from [get_ports $port] -path_delay min] }
    late_output { set options [list -to [get_ports $port] -path_delay max] }
    early_output { set options [list -to [get_ports $port] -path_delay min] }
  }
  report_checks {*}$options -format full_clock_expanded -fields {cap slew} -digits 3
  set end [lindex [find_timing_paths {*}$options] 0]
  if {$end eq ""} {
    error "no $kind path at $port"
  }
  if {$kind in {late_output early_output}} {
    return [list [get_name [$end target_clk]] [expr {[$end data_arrival_time] * 1e9}]]
  }
  set path [$end path]
  set data [expr {[$path arrival] - [[$path start_path] arrival]}]
  set edge [expr {$kind eq "setup" ? [get_property [$end target_clk] period] * 1e-9 : 0.0}]
  set required [expr {[$end data_required_time] - $edge}]
  set margin [expr {$kind eq "setup" ? $data - $required : $required - $data}]
  return [list [get_name [$end target_clk]] [expr {$margin * 1e9}]]
}

set ports {
  setup pix_in_data[0]
  hold pix_in_data[0]
  late_output pix_out_data[0]
  early_output pix_out_data[0]
  setup reg_addr[0]
  hold reg_addr[0]
  late_output reg_ack
  early_output reg_ack
}
set figures {}
foreach {kind port} $ports {
  lassign [port_timing $kind $port] clock signed_off
  set load [expr {[dict exists $loads $port] ? [dict get $loads $port] : 0.0}]
  set wire [expr {[dict exists $wires $port] ? [dict get $wires $port] : 0.0}]
  dict set figures "$kind $port" [list $clock $load $wire $signed_off]
}

# The same without on-chip variation and uncertainty, which the model leaves out
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]
set table [open $::env(HANDOFF_WORK)/block_$corner.txt w]
foreach {kind port} $ports {
  lassign [port_timing $kind $port] clock nominal
  puts $table [format "%s %s %s %.4f %.4f %.4f %.4f" $kind $port {*}[dict get $figures "$kind $port"] $nominal]
}
close $table
