# Hand-off timing view of one mode and corner

set mode $::env(STAGE_MODE)
set corner $::env(STAGE_CORNER)

# Read this corner alone
# With several corners in one session, every corner's view takes the slow clock-to-output.
foreach lib $::env(STAGE_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
read_spef $::env(STAGE_SPEF)

# Read the mode's constraints behind the built tree
# They come without set_driving_cell, which the view would otherwise count into every arc from the clock port.
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]

# Write the timing view
write_timing_model -library_name $::env(STAGE_LIBRARY) $::env(STAGE_MODEL)
puts "handoff_timing: $mode $corner timing view $::env(STAGE_MODEL)"
