# clk, reg_clk and scan_clk are asynchronous, and every timing query would
# warn that two of them have no common period.
suppress_message STA 1010

# Routed database with its parasitics, one scene a corner

proc load_corners {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $library
    }
  }
  read_db $::env(HANDOFF_ODB)
  set spefs {}
  foreach corner $corners {
    read_spef -corner $corner $::env(HANDOFF_DIR)/skc_$corner.spef
    lappend spefs skc_$corner.spef
  }
  check_annotation [join $spefs {, }]
}

# Every driver with a load must have parasitics. The clock tree's dummy
# loads drive nothing, so they have none.
proc check_annotation {spefs} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set floating 0
  set listed -1
  foreach line [split $report \n] {
    if {[regexp {^Found} $line]} {
      puts "SPEF $spefs: $line"
    }
    regexp {^Found (\d+) unannotated drivers} $line -> listed
    if {[regexp {^Found (\d+) partially unannotated} $line -> count] && $count > 0} {
      error "SPEF: $count partially unannotated drivers"
    }
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ni {"" NULL} && ([get_pins -quiet -of_objects $net -filter "direction == input"] ne ""
                       || [get_ports -quiet -of_objects $net] ne "")} {
      error "SPEF: $name drives loads and has no parasitics"
    }
    incr floating
  }
  if {$listed != $floating} {
    error "SPEF: the annotation report lists $floating of $listed unannotated drivers"
  }
  puts "SPEF read-back: $spefs, every driver with a load annotated, $floating drivers without a load"
}

# Worst setup and hold slack of each port that is not a clock, in ns
proc port_slacks {corner} {
  set slacks {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set figures {}
    foreach side {max min} {
      set worst none
      foreach end [find_timing_paths $direction $port -path_delay $side -scenes $corner] {
        set slack [get_property $end slack]
        if {$worst eq "none" || $slack < $worst} {
          set worst $slack
        }
      }
      lappend figures $worst
    }
    dict set slacks [get_full_name $port] $figures
  }
  return $slacks
}
