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
# come back for the block's own timing, in a session of its own
# (block_timing.tcl).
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

# Wire of each output port that model_check compares: the capacitance that
# the port's driver sees with no load at the port, read before anything else
# is timed. The model gives the same figure as the port's pin capacitance,
# which the chip's timing adds to its own load.
set out [open $::env(HANDOFF_WORK)/port_wire_$corner.txt w]
foreach port {pix_out_data[0] reg_ack} {
  sta::redirect_string_begin
  report_checks -to [get_ports $port] -path_delay max -fields {cap} -digits 5
  set report [sta::redirect_string_end]
  set previous ""
  set wire ""
  foreach line [split $report \n] {
    if {[regexp "\\s[regsub -all {[][]} $port {\\&}] \\(out\\)\$" $line]} {
      if {![regexp {^\s+([0-9.]+)\s+[-0-9.]+\s+[-0-9.]+\s+[\^v] } $previous -> wire]} {
        error "port wire: no load at the driver of $port in: $previous"
      }
      break
    }
    set previous $line
  }
  if {$wire eq ""} {
    error "port wire: no path to $port"
  }
  puts "port wire: $port [format %.4f $wire] pF"
  puts $out "$port $wire"
}
close $out

set model $::env(HANDOFF_DIR)/skc_$corner.lib
write_timing_model -library_name skc_$corner -cell_name skc $model
