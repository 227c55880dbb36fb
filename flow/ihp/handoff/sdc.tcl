# Stand-alone SDC of one mode, a copy for each corner

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] .. sdc_strict.tcl]
set mode $::env(HANDOFF_MODE)
load_corners $::env(CORNERS)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

set in [open $::env(HANDOFF_SDC)]
set text [read $in]
close $in
set odb $::env(HANDOFF_ODB)
set digest [string range [lindex [exec sha256sum $odb] 0] 0 15]
set written [clock format [file mtime $odb] -format "%Y-%m-%d %H:%M UTC" -gmt 1]
set run [expr {$::env(HANDOFF_RUN) eq "" ? "" : "run $::env(HANDOFF_RUN), "}]

# Reference registers of the port budgets
set references {}
foreach {line variable clock} [regexp -all -inline -line {^set (\w+) \[at_mean_arrival (\w+)\]$} $text] {
  dict set references $variable [list $clock [lindex [at_mean_arrival $clock] end]]
}

# Clock arrival at a register pin in one scene, early and late, in ns
proc clock_arrival {pin clock corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 6 $pin
  set report [sta::redirect_string_end]
  if {![regexp -line "^\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
    error "no rising arrival of $clock at [get_full_name $pin]: $report"
  }
  return [list $early $late]
}

# Check of the constraints, for the read-back to compare
sta::redirect_string_begin
check_setup -verbose
set findings [sta::redirect_string_end]
set out [open $::env(HANDOFF_WORK)/skc_${mode}_check_setup.txt w]
puts -nonewline $out $findings
close $out

foreach corner $::env(CORNERS) {
  regexp {_([a-z]+_[^_]+_[^_.]+)\.lib$} [lindex $::env([string toupper $corner]_LIB_FILES) 0] -> conditions
  set arrivals {}
  set notes {}
  dict for {variable reference} $references {
    lassign $reference clock pin
    lassign [clock_arrival $pin $clock $corner] early late
    dict set arrivals $variable [list $clock $early $late]
    lappend notes [format "#   %s %.3f ns late, %.3f ns early, at %s" $clock $late $early [get_full_name $pin]]
  }

  # Budgets as numbers
  set lines {}
  foreach line [split [string trimright $text \n] \n] {
    if {[regexp {^source \S*/signoff/sdc\.tcl$} $line]} {
      lappend lines "# The budgets below include the clock arrival at each clock's reference" \
        "# register, late for -max and early for -min:" {*}$notes \
        "# measured at the $corner corner ($conditions) on $odb" \
        "# (${run}written $written, sha256 $digest) by flow/ihp/handoff/sdc.tcl." \
        "set_propagated_clock \[all_clocks\]"
    } elseif {[regexp {^set \w+ \[at_mean_arrival \w+\]$} $line]} {
      continue
    } elseif {[regexp {^(set_input_delay|set_output_delay) \{\*\}\$(\w+) -(max|min) (\S+) (.+)$} $line \
                 -> command variable side budget rest]} {
      lassign [dict get $arrivals $variable] clock early late
      set arrival [expr {$side eq "max" ? $late : $early}]
      set delay [expr {$command eq "set_input_delay" ? $budget + $arrival : $budget - $arrival}]
      lappend lines [format "%s -clock %s -%s %.3f %s" $command $clock $side $delay $rest]
    } else {
      lappend lines $line
    }
  }
  lset lines 0 "[lindex $lines 0], $corner corner"
  foreach line $lines {
    if {[regexp {at_mean_arrival|\{\*\}|^source } $line]} {
      error "left in the stand-alone SDC: $line"
    }
  }
  set sdc $::env(HANDOFF_DIR)/skc_${mode}_$corner.sdc
  set out [open $sdc w]
  puts $out [join $lines \n]
  close $out
  puts "SDC: [file tail $sdc] written"
  puts [join $notes \n]

  # Port slacks under the mode's own SDC, for the read-back to compare
  set out [open $::env(HANDOFF_WORK)/skc_${mode}_${corner}_slacks.txt w]
  dict for {port figures} [port_slacks $corner] {
    puts $out "$port $figures"
  }
  close $out
}
