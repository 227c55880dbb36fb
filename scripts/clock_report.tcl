# Core clock insertion delay and skew, at the slow or the fast corner
# Run by openroad -no_init -no_splash -exit, with its settings in environment variables

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc stop {message} {
  puts "CLOCK FAIL: $message"
  exit 1
}

set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# Libraries of the corner
set corner [setting CORNER slow]
switch $corner {
  slow { set cells slow_1p08V_125C; set memory_corner slow_1p08V_125C }
  fast { set cells fast_1p32V_m40C; set memory_corner fast_1p32V_m55C }
  default { stop "no corner $corner, give slow or fast" }
}
puts "corner $corner"
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
read_liberty $sram/RM_IHPSG13_1P_512x32_c2_bm_bist_$memory_corner.lib
read_liberty $sram/RM_IHPSG13_1P_256x48_c2_bm_bist_$memory_corner.lib

# Database after the clock tree
set database [setting DATABASE ""]
if {$database eq ""} {
  foreach candidate {build/skc/final.odb build/skc/cts.odb} {
    if {[file exists $root/$candidate]} {
      set database $root/$candidate
      break
    }
  }
}
if {$database eq "" || ![file exists $database]} {
  stop "no database, give DATABASE or build build/skc/cts.odb"
}
puts "database $database"
read_db $database

# Functional constraints with the tree's own latency
set ::clock_tree_built 1
read_sdc $root/constraints/ihp/skc_func.sdc

# Parasitics
set spef [setting SPEF ""]
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$spef ne ""} {
  if {![file exists $spef]} {
    stop "no SPEF at $spef"
  }
  read_spef $spef
  puts "parasitics from $spef"
} elseif {$routed} {
  # STA sees extracted parasitics only through a SPEF.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  file mkdir $root/build/own
  write_spef $root/build/own/clock_report.spef
  read_spef $root/build/own/clock_report.spef
  puts "parasitics extracted from the routing"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "parasitics estimated from placement"
}

# Late arrival of the rising clock at every sink of clk
# The constraints hold scan_mode at 0, so clk reaches the core registers and
# the SRAMs. Every arrival carries the constraints' late derate of 5%.
sta::find_timing -full_update
set arrivals {}
set memories 0
set ideal 0
foreach pin [sta::all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set iterator [$vertex path_iterator rise max]
  set arrival ""
  while {[$iterator has_next]} {
    set path [$iterator next]
    if {![regexp {^\S+ \S+ \S+ clk \^ \(clock (prop|ideal)\)} [$path tag] -> kind]} {
      continue
    }
    if {$kind eq "ideal"} {
      incr ideal
    }
    set time [expr {[$path arrival] * 1e9}]
    if {$arrival eq "" || $time > $arrival} {
      set arrival $time
    }
  }
  $iterator finish
  if {$arrival eq ""} {
    continue
  }
  lappend arrivals [list $arrival [get_full_name $pin]]
  if {[string match RM_IHPSG13_* [[[$pin instance] cell] name]]} {
    incr memories
  }
}
if {$ideal} {
  stop "$ideal sinks see an ideal clock, the tree is not propagated"
}
if {[llength $arrivals] == 0} {
  stop "clk reaches no register"
}
if {$memories != 10} {
  stop "clk reaches $memories SRAM clock pins, not 10"
}

# Figures
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set total 0.0
foreach item $arrivals {
  set total [expr {$total + [lindex $item 0]}]
}
set mean [expr {$total / [llength $arrivals]}]
set spread [expr {$latest - $earliest}]

# report_clock_skew also pairs a register with the clock pin of a clock gate
# that its output reaches, which sits above the gate's own tree, and it adds
# the setup uncertainty. It is printed with its pair for comparison and not judged.
sta::redirect_string_begin
report_clock_skew -setup -digits 3
set skew_report [sta::redirect_string_end]
if {![regexp {Clock clk\n(?:[^\n]*\n)*?\s*(-?[0-9.]+) setup skew} $skew_report -> reported_skew]
    || ![regexp {Clock clk\n\s*\S+ source latency (\S+) \S+\n\s*\S+ target latency (\S+) } $skew_report -> skew_source skew_target]} {
  stop "report_clock_skew gave no setup skew for clk"
}
set skew_pair {}
foreach pin [list $skew_source $skew_target] {
  lappend skew_pair "$pin ([get_property [[sta::find_pin $pin] instance] ref_name])"
}

puts [format "sinks %d (%d registers, %d SRAM clock pins)" [llength $arrivals] \
  [expr {[llength $arrivals] - $memories}] $memories]
puts [format "insertion max %.3f ns at %s" $latest $latest_pin]
puts [format "insertion min %.3f ns at %s" $earliest $earliest_pin]
puts [format "insertion mean %.3f ns" $mean]
puts [format "arrival spread %.3f ns, report_clock_skew %.3f ns" $spread $reported_skew]
puts "report_clock_skew pair [join $skew_pair { to }]"
puts [format "CLOCK %s insertion_max_ns %.3f skew_ns %.3f" $corner $latest $spread]

# Judgement
proc judge {insertion skew max_insertion max_skew} {
  set failures {}
  if {$insertion > $max_insertion} {
    lappend failures [format "insertion %.3f ns over %.3f ns" $insertion $max_insertion]
  }
  if {$skew > $max_skew} {
    lappend failures [format "skew %.3f ns over %.3f ns" $skew $max_skew]
  }
  return $failures
}

set failures [judge $latest $spread [setting MAX_INSERTION_NS 3.0] [setting MAX_SKEW_NS 0.6]]

if {[setting SELFTEST 0]} {
  set tight [judge $latest $spread [expr {0.9 * $latest}] [expr {0.9 * $spread}]]
  if {[llength $tight] == 2} {
    puts "selftest: limits at 90% of the measured figures caught: [join $tight {, }]"
  } else {
    lappend failures "selftest: limits at 90% of the measured figures were not caught"
  }
}

if {[llength $failures]} {
  stop [join $failures "; "]
}
puts "CLOCK PASS"
