# Post-route ECO on the routed database
#
# Run through ORFS's "run" target, so the flow's environment is set; the
# Makefile's eco stage puts the routed database in as 5_eco_input.odb and
# the project's SDC as 5_eco.sdc. This script leaves 5_1_grt.odb (the
# repaired netlist, placed, with global routes and no detailed wires), and
# the stage then runs ORFS's own detailed route and filler steps on it, as
# the route stage does.
#
# 1. Parasitics are extracted from the detailed routes with the kit's
#    extraction rules and read for both corners, with sign-off's corner
#    capacitance, so that repair sees the routed nets rather than global-route
#    estimates.
# 2. The reset pins reach their synchronizers' reset pins through a delay
#    cell (removal in shift mode, where the tester drives the pins against
#    scan_clk and scan_mode takes the synchronizers out of the path).
# 3. Electrical repair (slew, capacitance), then a buffer for each pin still
#    over its limit, then setup and hold repair, each with a margin against
#    the re-route that follows.
# 4. New and resized cells are legalized with every other cell locked and the
#    changed nets are routed again globally (incrementally). Every signal
#    wire is then taken off, the guides stay, and antennas are repaired on
#    the global routes. The detailed router cannot read back its own jogs at
#    off-grid macro and port pins (DRT-1010), and a second detailed route in
#    the same session left thousands of minimum-area shapes that its own
#    check had not reported (run r5), hence one detailed route, in a session
#    of its own.

source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 5_eco_input.odb 5_eco.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set eco_margin_setup $::env(SKC_ECO_SETUP_MARGIN)
set eco_margin_hold $::env(SKC_ECO_HOLD_MARGIN)
set eco_margin_electrical $::env(SKC_ECO_ELECTRICAL_MARGIN)

# Sign-off extracts the slow corner with maximum and the fast corner with
# minimum capacitance, from the same rules: its SPEF differs from a nominal
# one only in the capacitance unit. Each corner reads a copy of the nominal
# SPEF with its own unit.
define_process_corner -ext_model_index 0 X
proc routed_parasitics {name} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef $::env(OBJECTS_DIR)/$name.spef
  write_spef $spef
  foreach corner {slow fast} {
    set scale $::env(SKC_[string toupper $corner]_C_SCALE)
    set in [open $spef]
    set text [read $in]
    close $in
    if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text] != 1} {
      error "$spef has no capacitance unit of 1 PF"
    }
    set out [open $::env(OBJECTS_DIR)/${name}_$corner.spef w]
    puts -nonewline $out $text
    close $out
    read_spef -corner $corner $::env(OBJECTS_DIR)/${name}_$corner.spef
  }
  report_parasitic_annotation
}

proc eco_report {title} {
  puts "ECO $title:"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

routed_parasitics 5_eco_before
eco_report "before repair"

# Cells and masters before the edit: cells that keep both stay locked while
# the new and resized ones are legalized.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# 2. Reset pins to their synchronizers through a delay cell
set delay_cell $::env(SKC_ECO_RESET_DELAY_CELL)
foreach {port sync} {rst_n u_core_rst_sync reg_rst_n u_port_rst_sync} {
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

# 3. Repair against the routed parasitics. A net changed here has no
# parasitics until the re-route (the timer takes it without wire, EST-0027),
# which the margins have to cover.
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
    -location [list $x $y] -buffer_name eco_electrical_$index -net_name eco_electrical_${index}_net
  puts "ECO: $name over its limit, [llength $targets] loads of $net_name buffered $where"
}
puts "ECO: $buffered electrical buffers"
repair_timing -setup -setup_margin $eco_margin_setup -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $eco_margin_hold -verbose

# 4. Legalize the new and resized cells only
set moving 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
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

global_route -end_incremental
global_connect

# Every signal wire goes, the guides stay.
set stripped 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr stripped
  }
}
puts "ECO: wires of $stripped nets taken off, to be routed again from the guides"

# Antennas on the global routes, as the route stage does
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
