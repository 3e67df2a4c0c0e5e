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
set unknown_time [dict create]
while { [gets $file line] >= 0 } {
  regexp {^\(DURATION\s+(\d+)\)} $line -> duration
  if { [regexp {^\(TIMESCALE\s+(\d+)\s*(ps|ns|fs)\)} $line -> count unit] } {
    set tick [expr { $count * [dict get {fs 1e-15 ps 1e-12 ns 1e-9} $unit] }]
  } elseif { [regexp {^\(INSTANCE\s+(\S+)} $line -> name] } {
    set inside [expr { $name == $scope }]
  } elseif { $inside && [regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)\)$} $line -> name t0 t1 toggles] } {
    dict lappend groups "$toggles $t0 $t1" [string map {\\ ""} $name]
    incr records
    if { [regexp {\(TX ([1-9]\d*)\)} $line -> unknown_ticks] } {
      incr unknown
      dict set unknown_time [string map {\\ ""} $name] $unknown_ticks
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

# Report the toggle rate of each wide bus over the window
# A rate of 1 means that every bit changes in every clk cycle. The rate of a net is
# read from one of its cell pins, because ports and macro pins keep their defaults.
# A net that never toggled has no annotation and counts as 0. The simulator counts no
# toggle into or out of an unknown value, so the share of the window in which the
# net was unknown is given too.
proc bus_rate { label nets } {
  global period duration unknown_time
  set count 0
  set toggles 0.0
  set high 0.0
  set unknown 0.0
  foreach net $nets {
    set name [get_full_name $net]
    if { [dict exists $unknown_time $name] } {
      set unknown [expr { $unknown + double([dict get $unknown_time $name]) / $duration }]
    }
    set density 0.0
    set duty 0.0
    foreach pin [get_pins -quiet -of_objects $net] {
      lassign [get_property $pin activity] pin_density pin_duty origin
      if { $origin == "user" } {
        set density $pin_density
        set duty $pin_duty
        break
      }
    }
    set toggles [expr { $toggles + $density * $period }]
    set high [expr { $high + $duty }]
    incr count
  }
  if { $count == 0 } {
    error "no nets for $label"
  }
  puts [format "toggles: %-26s %5d nets  %.3f toggles a cycle  %.3f of the time high  %.3f unknown" $label \
    $count [expr { $toggles / $count }] [expr { $high / $count }] [expr { $unknown / $count }]]
}

proc cell_output_nets { pattern } {
  set pins [get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "direction == output"]
  return [get_nets -quiet -of_objects $pins]
}

proc macro_nets { macro pattern } {
  set cells [get_cells -quiet -filter "ref_name == $macro" *]
  return [get_nets -quiet -of_objects [get_pins -quiet -of_objects $cells -filter "name =~ $pattern"]]
}

bus_rate "axi_rdata" [get_nets -quiet axi_rdata*]
bus_rate "R register" [cell_output_nets *u_fill.beat_data*]
bus_rate "bank write buffers" [cell_output_nets *u_rob_bank*g_entry*data*]
bus_rate "bank write data" [macro_nets fakeram_256x128 wd_in*]
bus_rate "bank read data" [macro_nets fakeram_256x128 rd_out*]
bus_rate "rotator stage 1" [cell_output_nets *u_rotator.stage1_data*]
bus_rate "rotator output" [cell_output_nets *u_rotator.entry0_data*]
bus_rate "rsp_data" [get_nets -quiet rsp_data*]
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  bus_rate "$macro ce_in" [macro_nets $macro ce_in]
  bus_rate "$macro we_in" [macro_nets $macro we_in]
}
bus_rate "fakeregfile_128x64 ren_in" [macro_nets fakeregfile_128x64 ren_in]
bus_rate "fakeregfile_128x64 wen_in" [macro_nets fakeregfile_128x64 wen_in]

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
