# Post-route ECO, first half of a round: extraction of the routed database
#
# A session of its own. OpenRCX rewrites the wires of the database it
# extracts, in memory: a detailed route in the same session then reads
# non-orthogonal segments (DRT-1010) and begins with about 300,000 shorts and
# minimum-area violations against the wires it should keep. So the round's
# edit (eco.tcl) loads the database again and reads the SPEF written here.
#
# Sign-off extracts the slow corner with maximum and the fast corner with
# minimum capacitance, from the same rules: its SPEF differs from a nominal
# one only in the capacitance unit. Each corner gets a copy of the nominal
# SPEF with its own unit.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_input.odb 5_eco.sdc

set round $::env(SKC_ECO_ROUND)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $::env(OBJECTS_DIR)/5_eco_round$round.spef
write_spef $spef
set in [open $spef]
set text [read $in]
close $in
foreach corner {slow fast} {
  set scale $::env(SKC_[string toupper $corner]_C_SCALE)
  set copy $text
  if {[regsub -line {^\*C_UNIT 1 PF$} $copy "*C_UNIT $scale PF" copy] != 1} {
    error "$spef has no capacitance unit of 1 PF"
  }
  set out [open $::env(OBJECTS_DIR)/5_eco_round${round}_$corner.spef w]
  puts -nonewline $out $copy
  close $out
}
puts "ECO round $round: extracted, SPEF of the slow and fast corners written"
