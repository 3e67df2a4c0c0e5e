# Power grid

# Connect supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Build the standard cell grid
# M6 keeps a 10.8 um pitch because the buses cross the ROB macros on it. M5 and M7
# have room to spare, so they run at twice the density of M6 to shorten its lateral
# path, which carried most of the drop. The M6 offset centres the straps in the
# core height, so the busy north and south rows are within 5 um of one.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 4.8
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.576 -pitch 10.8 -offset 5.4

# Fill M8 and M9 with supply straps
# They carry nothing but power. At 1.8 um the straps stay below the width that
# needs two cuts a via, and 1 um is the spacing of wires that wide.
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.0 -pitch 5.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.0 -pitch 5.6 -offset 2.0

# Connect the layers
# The default via arrays break the V6 and V8 spacing rules, hence the cut pitches.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Sort the macros by height
# A macro taller than half the core leaves no rows for the buses to pass it, so its
# grid adds nothing on M6. The shorter macros of the central column draw up to
# 30 uA/um2 (the tag table), so they get their own M6 and M7 straps.
set block [ord::get_db_block]
set core_height [[$block getCoreArea] dy]
set tall_masters {}
set short_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] != "BLOCK" } {
    continue
  }
  set name [$master getName]
  if { [lsearch -exact [concat $tall_masters $short_masters] $name] >= 0 } {
    continue
  }
  if { [$master getHeight] > $core_height / 2 } {
    lappend tall_masters $name
  } else {
    lappend short_masters $name
  }
}
set halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"

# Reach the supply pins of the tall macros
# Their VDD and VSS pins are M4 rails across their full width. Straps on M5 join
# them to the M6 straps of the core grid.
if { [llength $tall_masters] > 0 } {
  define_pdn_grid -name tall_macros -macro -cells $tall_masters -voltage_domains CORE \
    -orient {R0 MY} -halo $halo
  add_pdn_stripe -grid tall_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
  add_pdn_connect -grid tall_macros -layers {M4 M5}
  add_pdn_connect -grid tall_macros -layers {M5 M6}
}

# Reinforce the short macros
# The 0.216 um M5 straps take one wide cut on each M4 rail they cross.
if { [llength $short_masters] > 0 } {
  define_pdn_grid -name short_macros -macro -cells $short_masters -voltage_domains CORE \
    -orient {R0 MY} -halo $halo
  add_pdn_stripe -grid short_macros -layer M5 -width 0.216 -spacing 0.072 -pitch 2.16 -offset 0.5
  add_pdn_stripe -grid short_macros -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
  add_pdn_stripe -grid short_macros -layer M7 -width 0.544 -spacing 0.576 -pitch 4.48 -offset 1.0
  add_pdn_connect -grid short_macros -layers {M4 M5}
  add_pdn_connect -grid short_macros -layers {M5 M6}
  add_pdn_connect -grid short_macros -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid short_macros -layers {M7 M8}
}
