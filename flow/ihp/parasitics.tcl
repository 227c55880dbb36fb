# Wire parasitics for estimates, by corner
# The platform's per-layer rules are read again for each corner with the
# capacitance scaled as sign-off extracts it, so that repair before the route
# sees the capacitance that sign-off will.
set rules_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rules [split [read $rules_file] \n]
close $rules_file

foreach corner {slow fast} {
  set scale $::env(SKC_[string toupper $corner]_C_SCALE)
  foreach line $rules {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    set index [lsearch -exact $words -capacitance]
    if {$index >= 0} {
      incr index
      lset words $index [expr {[lindex $words $index] * $scale}]
    }
    {*}$words -corner $corner
  }
}
