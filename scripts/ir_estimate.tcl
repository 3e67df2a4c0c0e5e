# Static IR drop estimate

set layout_def [expr { [info exists ::env(LAYOUT_DEF)] ? $::env(LAYOUT_DEF) :
  "build/flow/results/asap7/rre/base/6_final.def" }]
source [file join [file dirname [info script]] read_layout.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set out_dir [expr { [info exists ::env(IR_OUT)] ? $::env(IR_OUT) : "build/ir" }]
file mkdir $out_dir

# Set the kit's sheet and cut resistances
# The platform leaves M8 and M9 without resistance, and a database holds whatever
# the last set_layer_rc gave, so every layer is set here in ohms a square or a cut.
foreach {layer ohms} {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
} {
  [$tech findLayer $layer] setResistance $ohms
}

# Read the power of each instance
# The table is the instances.tsv that the sign-off power check writes, with the
# total in watts in its sixth column.
if { ![info exists ::env(IR_POWER)] || ![file exists $::env(IR_POWER)] } {
  error "IR_POWER must name an instance power table"
}
set file [open $::env(IR_POWER)]
gets $file
while { [gets $file line] >= 0 } {
  set fields [split $line "\t"]
  if { [llength $fields] < 6 } {
    error "unparsed power line: $line"
  }
  set watts([lindex $fields 0]) [lindex $fields 5]
}
close $file
set total 0.0
set matched 0
set missing 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if { [info exists watts($name)] } {
    psm::set_inst_power $inst [sta::cmd_scene] $watts($name)
    set total [expr { $total + $watts($name) }]
    incr matched
  } elseif { ![[$inst getMaster] isFiller] && [[$inst getMaster] getType] != "CORE_WELLTAP" } {
    incr missing
  }
}
puts [format "IR estimate: %d instances at %.2f mW, %d placed cells without a power figure" \
  $matched [expr { $total * 1000 }] $missing]
if { $matched == 0 } {
  error "no instance of the layout is in $::env(IR_POWER)"
}

# Read the bump sources
# They are the sources.VDD and sources.VSS lines of the sign-off configuration, or
# the output of bump_sources.tcl.
set sources_file [expr { [info exists ::env(IR_SOURCES)] ? $::env(IR_SOURCES) : "signoff/rre.toml" }]
set file [open $sources_file]
set text [read $file]
close $file
foreach net_name {VDD VSS} {
  if { ![regexp -line "^sources\\.$net_name = (.*)\$" $text -> entries] } {
    error "$sources_file has no sources for $net_name"
  }
  set sources($net_name) [regexp -all -inline {"M9", [0-9.]+, [0-9.]+} $entries]
  puts "IR estimate: $net_name fed at [llength $sources($net_name)] points"
}

set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Feed each net at its bump points only
# The analyzer feeds a net at its block pins, so the pins from the grid are
# replaced by one pin of 1.6 um squares on M9 at the source points.
set half [expr { round(0.8 * $dbu) }]
set m9 [$tech findLayer M9]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if { $port eq "" } {
    set port [odb::dbBTerm_create $net ${net_name}_bumps]
  }
  set pin [odb::dbBPin_create $port]
  foreach point $sources($net_name) {
    lassign [split [string map {, "" \" ""} $point]] layer x y
    set center_x [expr { round($x * $dbu) }]
    set center_y [expr { round($y * $dbu) }]
    odb::dbBox_create $pin $m9 [expr { $center_x - $half }] [expr { $center_y - $half }] \
      [expr { $center_x + $half }] [expr { $center_y + $half }]
  }
  $pin setPlacementStatus FIRM

  set voltage_file [file join $out_dir $net_name.voltage.csv]
  analyze_power_grid -net $net_name -voltage_file $voltage_file

  # Report the worst pin
  set file [open $voltage_file]
  gets $file
  set worst -1.0
  while { [gets $file line] >= 0 } {
    lassign [split $line ,] inst_name terminal layer x y volts
    set drop [expr { $net_name eq "VDD" ? 0.7 - $volts : $volts }]
    if { $drop > $worst } {
      set worst $drop
      set place [format "%s at (%.1f, %.1f)" $inst_name $x $y]
    }
  }
  close $file
  if { $worst < 0 } {
    error "$voltage_file holds no pin voltages"
  }
  puts [format "IR estimate: %s drop %.2f%% (%.1f mV), worst at %s" \
    $net_name [expr { 100 * $worst / 0.7 }] [expr { 1000 * $worst }] $place]
}
