# Post-route ECO, second half of a round: check, repair and route again
#
# Run through ORFS's "run" target, so the flow's environment is set. The
# Makefile's eco stage puts the routed database in as 5_eco_input.odb and the
# project's SDC as 5_eco.sdc, and runs up to SKC_ECO_ROUNDS rounds. Each
# round first extracts the routes at sign-off's corners in a session of its
# own (eco_extract.tcl); this one reads that SPEF and checks the routes
# against the acceptance margins. A round that passes writes 5_eco_status
# "clean" and changes nothing. Otherwise it repairs, takes the wires off the
# nets that the repair changed, routes them again (globally, incrementally,
# then in detail, with every other wire kept), and writes the result as the
# next round's 5_eco_input.odb. The last round fails on any miss.
#
# Round 1 always repairs, since it also puts the delay cells in at the reset
# and register-port inputs, once.

source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 5_eco_input.odb 5_eco.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set round $::env(SKC_ECO_ROUND)
set rounds $::env(SKC_ECO_ROUNDS)
set status_file $::env(RESULTS_DIR)/5_eco_status
file delete -force $status_file

# Routed parasitics, from eco_extract.tcl
set corner_spefs {}
foreach corner {slow fast} {
  set path $::env(OBJECTS_DIR)/5_eco_round${round}_$corner.spef
  if {![file exists $path]} {
    error "ECO round $round: no $path (eco_extract.tcl)"
  }
  dict set corner_spefs $corner $path
}
proc read_routed_parasitics {spefs} {
  dict for {corner path} $spefs {
    read_spef -corner $corner $path
  }
}
read_routed_parasitics $corner_spefs
report_parasitic_annotation

# Open routes
# The detailed router also rips up and reroutes wires of nets that the ECO
# did not touch, and on r11 it left the scan clock trunk's net in two pieces
# without a violation in its report. OpenRCX writes only the pieces that a
# driver reaches, so a load without parasitics shows the open: OpenSTA lists
# such a driver as partially unannotated, with the loads under it. The round
# counts each as a miss and routes its net again.
proc open_nets {} {
  set block [ord::get_db_block]
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set nets {}
  set count -1
  set section ""
  foreach line [split $text \n] {
    if {[regexp {^Found ([0-9]+) partially unannotated drivers\.$} $line -> count]} {
      set section partial
    } elseif {[regexp {^Found ([0-9]+) unannotated drivers\.$} $line]} {
      set section none
    } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> pin]} {
      set pin [string map {\\ {}} $pin]
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$slash < 0 || $inst eq "NULL"} {
        error "ECO: no instance for the driver pin '$pin' of report_parasitic_annotation"
      }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      lappend nets [$net getName]
    } elseif {$section eq "partial" && ![regexp {^(  \S+)?$} $line]} {
      error "ECO: unparsed line of report_parasitic_annotation: '$line'"
    }
  }
  if {$count < 0 || [llength $nets] != $count} {
    error "ECO: report_parasitic_annotation gave $count partially unannotated drivers, [llength $nets] read"
  }
  return $nets
}
set ::open_routes [open_nets]

# Acceptance check
proc eco_misses {} {
  set misses {}
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  if {$setup < $::env(SKC_ECO_CHECK_SETUP)} {
    lappend misses [format "setup %.3f ns (at least %s)" $setup $::env(SKC_ECO_CHECK_SETUP)]
  }
  if {$hold < $::env(SKC_ECO_CHECK_HOLD)} {
    lappend misses [format "hold %.3f ns (at least %s)" $hold $::env(SKC_ECO_CHECK_HOLD)]
  }
  if {[llength $::open_routes] > 0} {
    lappend misses "[llength $::open_routes] nets open: [join $::open_routes {, }]"
  }
  # Fanout counts whole loads, so it is held to its limit without a margin.
  set margin $::env(SKC_ECO_CHECK_ELECTRICAL)
  foreach {check floor} [list slew $margin capacitance $margin fanout 0] {
    set ratio [sta::max_${check}_check_slack_limit]
    if {100.0 * $ratio < $floor} {
      lappend misses [format "%s %.1f%% of its limit to spare (at least %s%%)" $check \
        [expr {100.0 * $ratio}] $floor]
    }
  }
  return $misses
}

puts "ECO round $round of $rounds, routed:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
set misses [eco_misses]
foreach miss $misses {
  puts "ECO round $round: miss: $miss"
}
if {[llength $misses] == 0 && $round > 1} {
  puts "ECO round $round: clean"
  set out [open $status_file w]
  puts $out clean
  close $out
  exit
}
if {$round >= $rounds} {
  error "ECO: [llength $misses] misses left after $rounds rounds: [join $misses {; }]"
}

# Cells before the edit: name, master, place and the net on each pin. A cell
# whose record changes, and each cell added or removed, marks its nets for
# the re-route.
proc cell_record {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_record $inst]
}

# Repair with wires on every net
# The routed nets keep their extracted parasitics, and each net that the
# repair makes or changes is estimated from its incremental global route, so
# no net is judged without a wire.
remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing
read_routed_parasitics $corner_spefs

# insert_buffer legalizes each new buffer, and the legalizer's grid is only
# set up by a placement command (without it, SIGFPE in pointOffMacro).
check_placement

# Reset pins to their synchronizers through a delay cell
# Removal in shift mode, where the tester drives the pins against scan_clk
# and scan_mode takes the synchronizers out of the path.
set delay_cell $::env(SKC_ECO_RESET_DELAY_CELL)
foreach {port sync} {rst_n u_core_rst_sync reg_rst_n u_port_rst_sync} {
  if {$round > 1} {
    break
  }
  set loads {}
  foreach pin [get_pins -quiet ${sync}.stages*/RESET_B] {
    lappend loads [get_full_name $pin]
  }
  if {[llength $loads] == 0} {
    error "no reset pins of $sync"
  }
  set net [get_nets -of_objects [lindex [get_pins $loads] 0]]
  foreach pin [get_pins $loads] {
    if {[get_full_name [get_nets -of_objects $pin]] ne [get_full_name $net]} {
      error "the reset pins of $sync are on different nets"
    }
  }
  insert_buffer -buffer_cell $delay_cell -net $net -load_pins [get_pins $loads] \
    -buffer_name eco_${port}_delay -net_name eco_${port}_delay_net
  puts "ECO: $port reaches [llength $loads] reset pins of $sync through $delay_cell"
}

# Register-port data inputs through a delay cell
# In shift mode sign-off times these inputs against the core tree with a
# minimum input delay of 0, while their holding registers hang on the
# register-port tree, later under scan_clk. The flow's constraints don't time
# that case, and run r8 missed hold there by 8 ps at the fast corner. The
# register port's setup has over 11 ns to spare.
foreach port [get_ports {reg_addr* reg_wdata* reg_we}] {
  set name [regsub -all {[][]} [get_full_name $port] _]
  if {$round > 1} {
    break
  }
  set net [get_nets [get_full_name $port]]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $loads] == 0} {
    error "port [get_full_name $port] drives no cell"
  }
  insert_buffer -buffer_cell $delay_cell -net $net -load_pins $loads \
    -buffer_name eco_${name}_delay -net_name eco_${name}_delay_net
}
if {$round == 1} {
  puts "ECO: register-port data inputs through $delay_cell"
}

# Electrical repair
set eco_margin_electrical $::env(SKC_ECO_ELECTRICAL_MARGIN)
repair_design -slew_margin $eco_margin_electrical -cap_margin $eco_margin_electrical -verbose

# Pins still over a slew or capacitance limit get a buffer: beside the pin
# for an SRAM input, beside the driver for the whole net otherwise. The
# repair above leaves nets that run round a macro to its pins, and long nets
# from gates that have no stronger size.
proc violators {check} {
  sta::redirect_string_begin
  report_check_types -$check -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}
proc location_of {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
proc is_macro_pin {pin} {
  return [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]
}
set buffered 0
set done {}
foreach name [lsort -unique [concat [violators max_slew] [violators max_capacitance]]] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "ECO: $name is a port, left to the port buffers"
    continue
  }
  if {[dict exists $done $name]} {
    continue
  }
  set net [get_nets -of_objects $pin]
  set net_name [get_full_name $net]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $driver] != 1 || [llength $loads] == 0} {
    puts "ECO: $name: net $net_name has no single driving pin, left as it is"
    continue
  }
  if {[get_property $pin direction] eq "input" && [is_macro_pin $pin]} {
    set targets $pin
    lassign [location_of $pin] x y
    set y [expr {$y - 6.0}]
    set where "beside the pin"
  } else {
    set targets $loads
    lassign [location_of $driver] x y
    set where "beside its driver [get_full_name $driver]"
    dict set done [get_full_name $driver] 1
  }
  # A pin once buffered is not buffered again under another name.
  foreach target $targets {
    dict set done [get_full_name $target] 1
  }
  # An SRAM input buffer's net is don't-touch (flow/ihp/sram_buffers.tcl),
  # which insert_buffer would refuse.
  [sta::sta_to_db_net $net] setDoNotTouch 0
  set index [incr buffered]
  insert_buffer -buffer_cell $::env(SKC_ECO_BUFFER) -load_pins $targets \
    -location [list $x $y] -buffer_name eco${round}_electrical_$index \
    -net_name eco${round}_electrical_${index}_net
  puts "ECO: $name over its limit, [llength $targets] loads of $net_name buffered $where"
}
puts "ECO: $buffered electrical buffers"

# Timing repair
repair_timing -setup -setup_margin $::env(SKC_ECO_SETUP_MARGIN) -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(SKC_ECO_HOLD_MARGIN) -verbose

# Legalize the new and changed cells only
proc legalize_changed {before} {
  set moving 0
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      incr moving
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "ECO: $moving new or resized cells to legalize"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
legalize_changed $before

global_route -end_incremental
global_connect

# Antennas on the changed nets' global routes, as the route stage does
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
global_connect
check_placement -verbose

# A diode is a load, and can take a net over its fanout limit after the
# repair above (run r10: two diodes beside seven clock-gate inputs on a
# buf_2, a fanout of 9 against 8). Such a net's other loads go behind a
# buffer beside the driver, and its diodes stay on the driver.
proc fanout_over {} {
  sta::redirect_string_begin
  report_check_types -max_fanout -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+\d+\s+\d+\s+.*\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}
set over [fanout_over]
if {[llength $over] > 0} {
  global_route -start_incremental
  set index 0
  foreach name $over {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "ECO: fanout over its limit at $name, which is not a cell's pin"
    }
    set net [get_nets -of_objects $pin]
    set loads {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      if {![string match "sg13g2_antenna*" [get_property [get_cells -of_objects $load] ref_name]]} {
        lappend loads $load
      }
    }
    lassign [location_of $pin] x y
    [sta::sta_to_db_net $net] setDoNotTouch 0
    incr index
    insert_buffer -buffer_cell $::env(SKC_ECO_BUFFER) -load_pins $loads -location [list $x $y] \
      -buffer_name eco${round}_fanout_$index -net_name eco${round}_fanout_${index}_net
    puts "ECO: $name over its fanout limit after the antenna repair, [llength $loads] loads buffered"
  }
  legalize_changed $before
  global_route -end_incremental
  global_connect
  if {[llength [fanout_over]] > 0} {
    error "ECO: fanout still over its limit at [join [fanout_over] {, }]"
  }
}

# Nets changed: every net of a cell that was added, removed, resized, moved
# or reconnected
set touched {}
set now {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set record [cell_record $inst]
  dict set now $name 1
  if {[dict exists $before $name] && [dict get $before $name] eq $record} {
    continue
  }
  foreach {pin net} [lindex $record 3] {
    dict set touched $net 1
  }
  if {[dict exists $before $name]} {
    foreach {pin net} [lindex [dict get $before $name] 3] {
      dict set touched $net 1
    }
  }
}
dict for {name record} $before {
  if {![dict exists $now $name]} {
    foreach {pin net} [lindex $record 3] {
      dict set touched $net 1
    }
  }
}
# and each net that the routes left open
foreach name $::open_routes {
  dict set touched $name 1
}

# In a round that found an open route, every net with a non-default rule is
# routed again as well. Routed one at a time among the others' wires, the
# clock trunks broke again in the next round (run r14: 6, 1 and 5 trunk nets
# open in rounds 2 to 4), and routed together they came out whole (trial e3).
if {[llength $::open_routes] > 0} {
  set rule_nets 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
      incr rule_nets
    }
  }
  puts "ECO round $round: [llength $::open_routes] open routes, so the $rule_nets nets with a non-default rule are routed again too"
}

# Route again only the changed nets: their wires go, every other wire and
# guide stays, and the detailed router routes the nets that have guides and
# no wires.
set stripped 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr stripped
  }
}
puts "ECO round $round: [dict size $touched] nets changed, wires of $stripped nets taken off, routed again"

set drc_report $::env(REPORTS_DIR)/5_eco_route_drc_$round.rpt
file delete -force $drc_report
set route_args [list -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args
# Antennas on the new routes, as ORFS's detailed route step repairs them
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
if {[file exists $drc_report] && [file size $drc_report] > 0} {
  error "ECO round $round: the detailed route left violations, see $drc_report"
}
if {![design_is_routed]} {
  error "ECO round $round: unrouted nets after the detailed route"
}

# Fill again, after the route as in ORFS's steps, so that the diodes of the
# antenna repair above find room
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_eco_input.odb
set out [open $status_file w]
puts $out repaired
close $out
