# Extraction of a routed layout

# The router's own extraction leaves the cut resistance out, even where the technology has it, and times the
# routed wires up to 10 ps faster than sign-off on hold at FF. This script runs in openroad on the final DEF.
foreach lef $::env(STAGE_LEFS) {
  read_lef $lef
}
read_def $::env(STAGE_DEF)
source [file join [file dirname [info script]] via_resistance.tcl]

# Extract with the kit's one set of rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(STAGE_RULES)
write_spef $::env(STAGE_SPEF)
puts "extract: wrote $::env(STAGE_SPEF)"
