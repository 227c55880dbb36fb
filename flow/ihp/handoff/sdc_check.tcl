# Read-back of a stand-alone SDC on the netlist, at its own corner

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] .. sdc_strict.tcl]
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set work $::env(HANDOFF_WORK)

define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_verilog $::env(HANDOFF_DIR)/skc.v
link_design skc
read_spef -corner $corner $::env(HANDOFF_DIR)/skc_$corner.spef
check_annotation skc_$corner.spef

set sdc skc_${mode}_$corner.sdc
read_sdc $::env(HANDOFF_DIR)/$sdc

# Same findings as the mode's own SDC on the database
sta::redirect_string_begin
check_setup -verbose
set findings [sta::redirect_string_end]
puts $findings
set in [open $work/skc_${mode}_check_setup.txt]
set expected [read $in]
close $in
if {$findings ne $expected} {
  error "$sdc: check_setup differs from the mode's own SDC"
}

# Same port slacks
set in [open $work/skc_${mode}_${corner}_slacks.txt]
set expected {}
while {[gets $in line] >= 0} {
  dict set expected [lindex $line 0] [lrange $line 1 end]
}
close $in
set largest 0.0
set failures 0
dict for {port figures} [port_slacks $corner] {
  foreach side {max min} slack $figures want [dict get $expected $port] {
    if {$slack eq "none" || $want eq "none"} {
      set difference [expr {$slack eq $want ? 0.0 : "inf"}]
    } else {
      set difference [expr {abs($slack - $want)}]
    }
    if {$difference > 0.001} {
      puts "FAIL  $port $side slack $slack ns, under the mode's own SDC $want ns"
      incr failures
    }
    set largest [expr {max($largest, $difference)}]
  }
}
if {$failures} {
  error "$sdc: $failures port slacks differ from the mode's own SDC"
}
puts [format "SDC read-back: %s on skc.v, check_setup as under the mode's own SDC,\
  %d ports with the same slacks (largest difference %.4f ns)" $sdc [dict size $expected] $largest]
