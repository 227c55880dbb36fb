# Read-back of the Liberty models

foreach corner $::env(CORNERS) {
  set model $::env(HANDOFF_DIR)/skc_$corner.lib
  read_liberty $model
  set cell [get_lib_cells skc_$corner/skc]
  set checks 0
  set outputs 0
  foreach arc_set [$cell timing_arc_sets] {
    switch [$arc_set role] {
      setup - hold { incr checks }
      "Reg Clk to Q" { incr outputs }
    }
  }
  puts "Liberty read-back: [file tail $model], cell skc_$corner/skc,\
    [llength [get_lib_pins skc_$corner/skc/*]] pins, $checks setup and hold arcs, $outputs clock-to-output arcs"
  if {$checks == 0 || $outputs == 0} {
    error "[file tail $model] has no setup, hold or clock-to-output arcs"
  }
}
