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
    if {[lrange $words 0 2] eq "set_layer_rc -layer $::env(SKC_CLOCK_WIRE_LAYER)"} {
      set clock_wire [list -resistance [lindex $words [expr {[lsearch -exact $words -resistance] + 1}]] \
        -capacitance [lindex $words $index]]
    }
  }

  # Clock nets
  # The platform's clock wire (2.5 ohm/um) stands for the signal layers, but
  # the trunk and the tree above the leaves route on Metal4 and Metal5. With
  # it, the tree stage of run d1 read an arrival spread of 0.311 ns where the
  # routed tree read 0.596 ns; with Metal5's rules it read 0.630 ns, and the
  # insertion came within 0.1 ns of the routed one, so the balancing and the
  # repair after the tree use those.
  if {![info exists clock_wire]} {
    error "no rules for $::env(SKC_CLOCK_WIRE_LAYER) in setRC.tcl"
  }
  set_wire_rc -clock {*}$clock_wire -corner $corner
  unset clock_wire
}
