# Metal-only ECO on a released layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_base.odb eco_base.sdc
set_propagated_clock [all_clocks]
source_step_tcl PRE GLOBAL_ROUTE
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set patch_file $::env(ECO_PATCH)
puts "Metal ECO: patch $patch_file"

# Find an instance pin named INSTANCE/PIN
proc find_pin { line_number name } {
  set split [string last "/" $name]
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr { $split - 1 }]]]
  if { $split < 1 || $inst == "NULL" } {
    utl::error FLW 980 "Metal ECO: line $line_number: no instance [string range $name 0 [expr { $split - 1 }]]"
  }
  set iterm [$inst findITerm [string range $name [expr { $split + 1 }] end]]
  if { $iterm == "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
    utl::error FLW 981 "Metal ECO: line $line_number: no signal pin $name"
  }
  return $iterm
}

# Read the patch
# Each line holds one edit, and # starts a comment:
#   net NAME                 creates a signal net
#   connect INSTANCE/PIN NET takes the pin off its net and onto NET
#   disconnect INSTANCE/PIN  leaves the pin open
#   resize INSTANCE CELL     changes the cell, which is no metal-only edit
#   move INSTANCE X Y        places the cell at X Y in um, which is none either
# Every line is checked before the first edit, so that a bad patch leaves
# the database as it was.
set edits {}
set new_nets {}
set line_number 0
set file [open $patch_file]
while { [gets $file line] >= 0 } {
  incr line_number
  set words [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
  if { [llength $words] == 0 } {
    continue
  }
  set rest [lrange $words 1 end]
  switch -- [lindex $words 0]/[llength $rest] {
    net/1 {
      set name [lindex $rest 0]
      if { [$block findNet $name] != "NULL" || $name in $new_nets } {
        utl::error FLW 982 "Metal ECO: line $line_number: net $name already exists"
      }
      lappend new_nets $name
      lappend edits [list net $name]
    }
    connect/2 {
      lassign $rest pin name
      set net [$block findNet $name]
      if { $net == "NULL" && $name ni $new_nets } {
        utl::error FLW 983 "Metal ECO: line $line_number: no net $name"
      }
      if { $net != "NULL" && [$net getSigType] in {POWER GROUND} } {
        utl::error FLW 984 "Metal ECO: line $line_number: $name is a supply net"
      }
      lappend edits [list connect [find_pin $line_number $pin] $name]
    }
    disconnect/1 {
      lappend edits [list disconnect [find_pin $line_number [lindex $rest 0]]]
    }
    resize/2 {
      lassign $rest name cell
      set inst [$block findInst $name]
      if { $inst == "NULL" } {
        utl::error FLW 980 "Metal ECO: line $line_number: no instance $name"
      }
      set master [$db findMaster $cell]
      if { $master == "NULL" } {
        utl::error FLW 985 "Metal ECO: line $line_number: no cell $cell"
      }
      lappend edits [list resize $inst $master]
    }
    move/3 {
      lassign $rest name x y
      set inst [$block findInst $name]
      if { $inst == "NULL" } {
        utl::error FLW 980 "Metal ECO: line $line_number: no instance $name"
      }
      if { ![string is double -strict $x] || ![string is double -strict $y] } {
        utl::error FLW 986 "Metal ECO: line $line_number: bad location $x $y"
      }
      lappend edits [list move $inst [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]]
    }
    default {
      utl::error FLW 987 "Metal ECO: line $line_number: cannot read \"[string trim $line]\""
    }
  }
}
close $file
if { [llength $edits] == 0 } {
  utl::error FLW 988 "Metal ECO: $patch_file holds no edit"
}
puts "Metal ECO: [llength $edits] edits read"

# Record every cell's place and master
# The check at the end counts the cells that differ from the released layout.
array set cells_before {}
foreach inst [$block getInsts] {
  set cells_before([$inst getName]) [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Apply the edits
# The spares and their tie nets are dont_touch, which odb enforces on every
# connect, so the flag is lifted for each edit and set again after it.
global_route -start_incremental
set touched {}
foreach edit $edits {
  switch [lindex $edit 0] {
    net {
      set net [odb::dbNet_create $block [lindex $edit 1]]
      $net setSigType SIGNAL
      lappend touched $net
      puts "Metal ECO: net [$net getName] created"
    }
    connect - disconnect {
      set iterm [lindex $edit 1]
      set inst [$iterm getInst]
      set old [$iterm getNet]
      set new [expr { [lindex $edit 0] == "connect" ? [$block findNet [lindex $edit 2]] : "NULL" }]
      set inst_kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      foreach net [list $old $new] {
        if { $net != "NULL" } {
          set net_kept([$net getName]) [$net isDoNotTouch]
          $net setDoNotTouch 0
        }
      }
      if { $old != "NULL" } {
        $iterm disconnect
        lappend touched $old
      }
      if { $new != "NULL" } {
        $iterm connect $new
        lappend touched $new
      }
      foreach net [list $old $new] {
        if { $net != "NULL" } {
          $net setDoNotTouch $net_kept([$net getName])
        }
      }
      $inst setDoNotTouch $inst_kept
      set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
      puts "Metal ECO: $pin_name from [expr { $old == "NULL" ? "no net" : [$old getName] }]\
        to [expr { $new == "NULL" ? "no net" : [$new getName] }]"
    }
    resize - move {
      set inst [lindex $edit 1]
      if { [lindex $edit 0] == "resize" } {
        set from [[$inst getMaster] getName]
        if { ![$inst swapMaster [lindex $edit 2]] } {
          utl::error FLW 989 "Metal ECO: [$inst getName] cannot take [[lindex $edit 2] getName]"
        }
        puts "Metal ECO: [$inst getName] resized from $from to [[$inst getMaster] getName], not a metal-only edit"
      } else {
        $inst setLocation [lindex $edit 2] [lindex $edit 3]
        puts [format "Metal ECO: %s moved to (%.3f, %.3f), not a metal-only edit" \
          [$inst getName] [expr { double([lindex $edit 2]) / $dbu }] [expr { double([lindex $edit 3]) / $dbu }]]
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
          lappend touched $net
        }
      }
    }
  }
}

# Remove the wires of the touched nets
set touched [lsort -unique $touched]
array set length_before {}
set destroyed 0
foreach net $touched {
  set wire [$net getWire]
  set length_before([$net getName]) [expr { $wire == "NULL" ? 0 : [$wire getLength] }]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "Metal ECO: [llength $touched] nets touched, $destroyed wires destroyed"

# Route the touched nets
set start [clock milliseconds]
global_route -end_incremental
set global_seconds [expr { ([clock milliseconds] - $start) / 1000.0 }]
set start [clock milliseconds]
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_metal_route.rpt -droute_end_iter 64 -verbose 1
set detailed_seconds [expr { ([clock milliseconds] - $start) / 1000.0 }]
puts [format "Metal ECO: global route %.1f s, detailed route %.1f s" $global_seconds $detailed_seconds]

# Count the checker's markers and the nets that they name
proc marker_nets { report_file } {
  drt::check_drc -output_file $report_file
  set count 0
  set names {}
  set file [open $report_file]
  while { [gets $file line] >= 0 } {
    if { [regexp {bbox = } $line] } {
      incr count
    } elseif { [regexp {^\s*srcs:(.*)$} $line -> sources] } {
      foreach source $sources {
        if { [regexp {^net:(.+)$} $source -> name] } {
          lappend names $name
        }
      }
    }
  }
  close $file
  return [list $count [lsort -unique $names]]
}

# Free and route again the nets at the markers
# The router may leave a marker on a neighbour that it could not move out of
# the way, so every signal net named by a marker is routed again.
set check_file $::env(REPORTS_DIR)/6_eco_metal_drc.rpt
lassign [marker_nets $check_file] markers names
set round 0
while { $markers > 0 && $round < 3 } {
  incr round
  set freed {}
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { ![info exists length_before($name)] } {
      set wire [$net getWire]
      set length_before($name) [expr { $wire == "NULL" ? 0 : [$wire getLength] }]
      lappend touched $net
    }
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
    lappend freed $name
  }
  global_route -end_incremental
  set start [clock milliseconds]
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_metal_route_$round.rpt -droute_end_iter 64 -verbose 1
  set seconds [expr { ([clock milliseconds] - $start) / 1000.0 }]
  lassign [marker_nets $check_file] markers names
  puts [format "Metal ECO: round %d freed %d nets at the markers (%s), %.1f s, %d markers left" \
    $round [llength $freed] [join $freed " "] $seconds $markers]
}

# Report the wire of each touched net
foreach net $touched {
  set wire [$net getWire]
  set after [expr { $wire == "NULL" ? 0 : [$wire getLength] }]
  puts [format "Metal ECO: wire %s %.3f um before, %.3f um after" \
    [$net getName] [expr { double($length_before([$net getName])) / $dbu }] [expr { double($after) / $dbu }]]
}

# Count the cells that differ from the released layout
set changed 0
foreach name [array names cells_before] {
  set inst [$block findInst $name]
  if { $inst == "NULL" \
       || $cells_before($name) ne [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] } {
    incr changed
  }
}

# Check the result and write it
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_eco_metal_antennas.log]
set routed [design_is_routed]
puts "Metal ECO: $destroyed wires destroyed in all, $markers markers, $antennas antenna nets, routed $routed,\
  $changed cells moved, resized or removed"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
if { $markers == 0 && $antennas == 0 && $routed } {
  puts "Metal ECO: clean"
}
