# Standard-cell power of one run

set netlist $::env(POWER_NETLIST)
set activity $::env(POWER_ACTIVITY)
set library_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]

# Read the typical libraries, the netlist and the functional clocks
foreach library [lsort [glob [file join $library_dir asap7sc7p5t_*_TT_nldm_*.lib*]]] {
  if { [regexp {_(L|R|SL)VT_TT_} $library] && ![string match *FAKE* $library] } {
    read_liberty $library
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
  read_liberty [file join $library_dir $macro.lib]
}
read_verilog $netlist
link_design rre
read_sdc $::env(POWER_SDC)
set scope $::env(POWER_SCOPE)

# Read the net activity of the window
# The simulator writes one record for each net of the netlist, and the timer takes
# activity on pins, so each net's toggles and high time go to every pin on it.
if { ![file exists $activity] } {
  error "activity file $activity is missing"
}
puts "power: reading [file tail $activity]"
set file [open $activity]
set tick ""
set duration ""
set inside 0
set records 0
set unknown 0
set groups [dict create]
while { [gets $file line] >= 0 } {
  regexp {^\(DURATION\s+(\d+)\)} $line -> duration
  if { [regexp {^\(TIMESCALE\s+(\d+)\s*(ps|ns|fs)\)} $line -> count unit] } {
    set tick [expr { $count * [dict get {fs 1e-15 ps 1e-12 ns 1e-9} $unit] }]
  } elseif { [regexp {^\(INSTANCE\s+(\S+)} $line -> name] } {
    set inside [expr { $name == $scope }]
  } elseif { $inside && [regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)\)$} $line -> name t0 t1 toggles] } {
    dict lappend groups "$toggles $t0 $t1" [string map {\\ ""} $name]
    incr records
    if { [regexp {\(TX ([1-9]\d*)\)} $line] } {
      incr unknown
    }
  }
}
close $file
if { $tick == "" || $duration == "" || $duration == 0 || $records == 0 } {
  error "no net records, duration or time scale for $scope in $activity"
}
set seconds [expr { $duration * $tick }]
puts [format "power: %d nets over %.1f ns, %d of them unknown for part of it" $records [expr { $seconds * 1e9 }] $unknown]

# Set each net's activity on its pins
# Activity is given in toggles per clk period, because -density is not applied.
set period [expr { [get_property [get_clocks clk] period] * 1e-12 }]
set matched 0
set samples {}
dict for {key names} $groups {
  lassign $key toggles t0 t1
  set nets [get_nets -quiet $names]
  incr matched [llength $nets]
  set pins [get_pins -quiet -of_objects $nets]
  if { [llength $pins] == 0 } {
    continue
  }
  set duty [expr { $t0 + $t1 > 0 ? double($t1) / ($t0 + $t1) : 0.0 }]
  set_power_activity -pins $pins -clock [get_clocks clk] -activity [expr { $toggles * $period / $seconds }] \
    -duty $duty
  if { $toggles > 0 && [llength $samples] < 40 } {
    lappend samples [lindex $pins 0] [expr { $toggles / $seconds }]
  }
}

# Read a data pin back to confirm the units
# Clock pins keep the activity of their clock, so they cannot serve.
set checked 0
foreach {pin density} $samples {
  lassign [get_property $pin activity] annotated duty origin
  if { $origin != "user" } {
    continue
  }
  if { abs($annotated - $density) > 0.01 * $density } {
    error [format "activity of %s reads %.4g/s, not %.4g/s" [get_full_name $pin] $annotated $density]
  }
  set checked 1
  break
}
if { !$checked } {
  error "no annotated pin to check the activity units on"
}
set netlist_nets [llength [get_nets *]]
puts "power: $matched of $records records matched, $netlist_nets nets in the netlist"
if { $matched < $records || $matched < 0.99 * $netlist_nets } {
  error "the activity does not cover the netlist"
}

# Split the total into macros and standard cells
# design_power gives internal, switching, leakage and total power of the whole design,
# then of the sequential, combinational, clock, macro and pad groups, in watts.
set groups [sta::design_power [sta::cmd_scene]]
if { [llength $groups] != 24 } {
  error "unexpected power groups: $groups"
}
foreach name {total sequential combinational clock macro pad} first {0 4 8 12 16 20} {
  lassign [lrange $groups $first [expr { $first + 3 }]] internal switching leakage sum
  puts [format "power: %-13s internal %8.3f  switching %8.3f  leakage %7.3f  total %8.3f mW" $name \
    [expr { $internal * 1e3 }] [expr { $switching * 1e3 }] [expr { $leakage * 1e3 }] [expr { $sum * 1e3 }]]
}
set cells [expr { [lindex $groups 3] - [lindex $groups 19] - [lindex $groups 23] }]
puts [format "power: standard cells %.3f mW" [expr { $cells * 1e3 }]]
