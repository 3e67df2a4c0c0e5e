# Route check of a finished database

read_db $::env(ODB_FILE)

# Count router markers and antenna faults
drt::check_drc -output_file $::env(DRC_FILE)
set markers 0
set file [open $::env(DRC_FILE)]
while { [gets $file line] >= 0 } {
  if { [string match "violation type:*" $line] } {
    incr markers
  }
}
close $file
set antennas [check_antennas]

# Count nets without wires
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] in {POWER GROUND} || [$net isSpecial] } {
    continue
  }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] == "NULL" } {
    incr unrouted
  }
}
puts "Route check: $markers markers, $antennas antenna nets, $unrouted unrouted nets"
