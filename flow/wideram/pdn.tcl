# Power grid of the wide-memory floorplan

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M1 and M2 carry the rails, M5 and M6 the straps that feed them and the SRAMs' M4 pins, M7 straps at 5.4 um,
# and M8 and M9 a wide mesh that carries power only. The M9 straps are the grid's pins, where the bumps feed it.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Lower straps
# M5 straps stand at half the M6 pitch: denser lower straps cut the drop most for the tracks they take.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Upper straps
# VDD and VSS alternate on M7 to M9, so that a 16 um pad covers straps of its own net wherever it lies.
# The same current flows through 16% less die and fewer bumps than in the full-size outline, so the M8 and M9
# mesh, which carries power only, stands at 6.0 um a net instead of 8.1, with 2 um straps. Straps 1 um wide or
# more need 1 um of spacing on M8 and M9, which sets the pitch.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0

# Vias
# The cut pitches above M6 keep pdngen's via arrays within the deck's spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid
# Each SRAM draws its 3 mW through the M4 supply pins that cross it. M5 straps at 1.08 um join
# those pins and carry the current up to the core's M6 straps. The reference nets cross cap_ref on M5 and M6
# between these straps.
set sram_masters [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}
}]]
if {[llength $sram_masters] != 3} { error "pdn: the SRAMs are of [llength $sram_masters] masters ($sram_masters), not 3" }
set halo $::env(MACRO_ROWS_HALO_X)
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
  -orient {R0 MY} -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
