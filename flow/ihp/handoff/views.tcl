# Hand-off views written from the final database

read_db $::env(HANDOFF_ODB)
set out $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)

# Abstract, whole layers obstructed (abstract.py cuts the pins out)
write_abstract_lef -bloat_occupied_layers $work/skc_bloated.lef

# Netlists
# Filler cells hold no devices and are left out of both. The antenna diodes
# stay, because the SPEF holds their pins.
set fillers {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend fillers [$master getName]
    }
  }
}
write_verilog -remove_cells $fillers $out/skc.v
write_verilog -include_pwr_gnd -remove_cells $fillers $out/skc_pwr.v

# Macros for the GDS and netlist checks
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict incr counts [[$inst getMaster] getName]
  }
}
set macro_file [open $work/macros.txt w]
dict for {name count} $counts {
  puts $macro_file "$name $count"
  puts "macro $name: $count instances"
}
close $macro_file

# Parasitics
# Sign-off extracts the slow corner with maximum and the fast corner with
# minimum capacitance from the same rules, so its SPEF differs from the
# nominal one only in the capacitance unit.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $work/skc_nominal.spef

set in [open $work/skc_nominal.spef]
set nominal [read $in]
close $in
foreach corner $::env(CORNERS) {
  set scale $::env(SKC_[string toupper $corner]_C_SCALE)
  set text $nominal
  if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text] != 1} {
    error "the nominal SPEF has no capacitance unit of 1 PF"
  }
  set spef [open $out/skc_$corner.spef w]
  puts -nonewline $spef $text
  close $spef
  puts "SPEF $corner: capacitance unit $scale PF"
}
