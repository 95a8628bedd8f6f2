# Via resistance for extraction

# The technology LEF gives the cuts no resistance, so extraction would leave it out and time the routed wires
# faster than sign-off does, by up to 10 ps on hold at FF. Take each cut's resistance from the platform's RC
# settings, which give kilohms, and set it in ohms on the technology's cut layer.
set rc_settings [open $::env(STAGE_RC)]
set via_count 0
foreach line [split [read $rc_settings] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
    set layer [[ord::get_db_tech] findLayer $via]
    if {$layer eq "NULL"} {
      error "via_resistance: no cut layer $via in the technology"
    }
    $layer setResistance [expr {$kilohms * 1000.0}]
    incr via_count
  }
}
close $rc_settings
if {$via_count == 0} {
  error "via_resistance: no via resistance in $::env(STAGE_RC)"
}
puts "via_resistance: $via_count cut layers from [file tail $::env(STAGE_RC)]"
