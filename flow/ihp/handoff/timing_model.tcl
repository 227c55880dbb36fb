# Liberty model of the block at one corner
# Only that corner is loaded. With several corners in the session, the fast
# model takes the slow clock-to-output and would hide hold misses at the chip.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] .. sdc_strict.tcl]
set corner $::env(HANDOFF_CORNER)
load_corners $corner

# Functional constraints without port drive and load
# write_timing_model counts a driving cell on a clock port into every arc,
# and adds a port load to the clock-to-output tables on top of their own load
# axis, so neither is in the SDC that the model is written from. The loads
# come back for the block's own timing below.
set in [open $::env(HANDOFF_SDC)]
set text [read $in]
close $in
set loads [join [regexp -all -inline -line {^set_load .*$} $text] \n]
regsub -all -line {^(set_driving_cell|set_load) .*$} $text {} text
set model_sdc $::env(HANDOFF_WORK)/model_[file tail $::env(HANDOFF_SDC)]
set out [open $model_sdc w]
puts -nonewline $out $text
close $out
set out [open $::env(HANDOFF_WORK)/model_loads.sdc w]
puts $out $loads
close $out
puts "model SDC: [file tail $::env(HANDOFF_SDC)] without set_driving_cell and set_load"
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

set model $::env(HANDOFF_DIR)/skc_$corner.lib
write_timing_model -library_name skc_$corner -cell_name skc $model

# Block timing of a few ports at the SDC's loads, for skc_model_check.txt
read_sdc $::env(HANDOFF_WORK)/model_loads.sdc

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
  report_checks {*}$options -format full_clock_expanded -digits 3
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
  set load [expr {[sta::port_ext_pin_cap [get_ports $port] max] * 1e12}]
  dict set figures "$kind $port" [list $clock $load $signed_off]
}

# The same without on-chip variation and uncertainty, which the model leaves out
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]
set table [open $::env(HANDOFF_WORK)/block_$corner.txt w]
foreach {kind port} $ports {
  lassign [port_timing $kind $port] clock nominal
  puts $table [format "%s %s %s %.4f %.4f %.4f" $kind $port {*}[dict get $figures "$kind $port"] $nominal]
}
close $table
