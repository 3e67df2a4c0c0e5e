# Layout metrics

set layout $::env(METRICS_LAYOUT)
set stage [expr { [info exists ::env(METRICS_STAGE)] ? $::env(METRICS_STAGE) : "placed" }]
if { $stage ni {floorplan placed} } {
  error "METRICS_STAGE is $stage, not floorplan or placed"
}
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64}

# Read the database, or a DEF with the kit's views
if { ![file exists $layout] } {
  error "layout $layout is missing"
}
puts "metrics: reading $layout"
if { [file extension $layout] == ".odb" } {
  read_db $layout
} else {
  read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
  foreach vt {L R SL} {
    read_lef [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  foreach macro $macro_masters {
    read_lef [file join $platform_dir lef $macro.lef]
  }
  read_def $layout
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set failures 0
proc verdict { item value target ok } {
  puts [format "metrics: %-26s %-24s %-26s %s" $item $value $target [expr { $ok ? "PASS" : "FAIL" }]]
  if { !$ok } {
    incr ::failures
  }
}

# Classes of cells by instance name
# Synthesis names its cells _N_ or by their unit (u_...). The flow names what it
# inserts by step, the clock repair names its macro clock buffers clock_*, the
# hold ECO on the routed wires names its delay cells hold_eco_* and the
# fast-corner hold stage names its own hold_fast_*. Macros, taps, clock gates
# and scan flip-flops are sorted by master, and spare cells by their name
# (spare_*), before these names are tried.
set cell_classes {
  clock_buffers {^(clkbuf|clkload|clkinv|delaybuf|clock_)}
  hold          {^hold([0-9]|_eco_|_fast_)}
  setup         {^(rebuffer|split|clone|gate_clone)[0-9]}
  repeaters     {^(input|output|wire|max_cap|max_length|load_slew|fanout|repeater)[0-9]}
  logic         {^(_[0-9]|u_|\\)}
}

# Report order and labels
set class_labels {
  macros        "macros"
  scan_flops    "scan flip-flops"
  logic         "logic from synthesis"
  clock_buffers "clock buffers"
  repeaters     "repeaters and port buffers"
  setup         "setup repair"
  hold          "hold"
  taps          "taps"
  spares        "spare cells"
  spares_used   "spare cells in use"
  clock_gates   "clock gates"
  other         "other, no class"
}
foreach {class label} $class_labels {
  set class_count($class) 0
  set class_area($class) 0.0
}

# Sort the instances
set cells 0
set slvt_cells 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [regexp {^(FILLER|DECAP)} $name] } {
    continue
  }
  if { ![$inst isPlaced] } {
    incr unplaced
  }
  if { [$master getType] == "BLOCK" } {
    set class macros
  } elseif { [string match TAPCELL* $name] } {
    set class taps
  } elseif { [string match spare_* [$inst getName]] } {
    set class spares
    # A spare that drives a net with loads serves an ECO. The tie-low cells
    # tie the free spares, so they stay with the spares.
    if { ![string match *_tielo* [$inst getName]] } {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { [$iterm isOutputSignal] && $net != "NULL" && [llength [$net getITerms]] > 1 } {
          set class spares_used
        }
      }
    }
  } else {
    if { [string match ICG* $name] } {
      set class clock_gates
    } elseif { [string match SDFH* $name] } {
      set class scan_flops
    } else {
      set class other
      foreach {candidate pattern} $cell_classes {
        if { [regexp $pattern [$inst getName]] } {
          set class $candidate
          break
        }
      }
    }

    # Count a cell that drives a clock net with the tree
    # The clock tree stage copies the synthesized inverter on tck for its
    # loads (repair_clock_inverters), and the copies keep that inverter's name.
    if { $class in {logic other} } {
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "CLOCK" } {
          set class clock_buffers
        }
      }
    }

    incr cells
    if { [string match *_ASAP7_75t_SL $name] } {
      incr slvt_cells
    }
  }
  incr class_count($class)
  set class_area($class) [expr { $class_area($class) + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
}
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / ($dbu * $dbu) }]
if { $core_area <= 0 || $cells == 0 } {
  error "no core area or no standard cells in $layout"
}

# Check that a floorplan database has no taps yet
# Its utilization is meant to be the synthesized netlist's, so a later
# database, with taps and repair cells, must not stand in for it.
if { $stage == "floorplan" && $class_count(taps) > 0 } {
  error "$layout holds $class_count(taps) taps, so it is not a floorplan database"
}

# Report the cells and their area by class
# The standard cells in all include the taps, which placed_cells leaves out.
puts [format "metrics: core %.3f x %.3f um, %.1f um2" \
  [expr { double([$core dx]) / $dbu }] [expr { double([$core dy]) / $dbu }] $core_area]
set standard_count 0
set standard_area 0.0
foreach {class label} $class_labels {
  puts [format "metrics: cells %-28s %7d %9.1f um2" $label $class_count($class) $class_area($class)]
  if { $class != "macros" } {
    incr standard_count $class_count($class)
    set standard_area [expr { $standard_area + $class_area($class) }]
  }
}
puts [format "metrics: cells %-28s %7d %9.1f um2" "standard cells in all" $standard_count $standard_area]

# Utilization, cells, taps and macros over the core
set utilization [expr { 100.0 * ($standard_area + $class_area(macros)) / $core_area }]
verdict utilization [format "%.1f%%" $utilization] "54% within 4 points" \
  [expr { abs($utilization - 54.0) <= 4.0 }]

# SLVT share of the standard cells
set slvt_share [expr { 100.0 * $slvt_cells / $cells }]
verdict slvt_share [format "%.1f%% (%d cells)" $slvt_share $slvt_cells] "at most 32%" \
  [expr { $slvt_share <= 32.0 }]

# Placed standard cells
# The planned size is the specification's (Floorplan, Planned size): about
# 68,000, derived from the units and the layout's classes, held to a tenth
# either way. The first plan of about 50,000 was an estimate made before the
# reorder buffer lines. The count leaves out the taps and the spare cells, as
# the plan does.
if { $stage == "floorplan" } {
  puts "metrics: placed_cells and unplaced  not judged, standard cells are placed after the floorplan"
} else {
  verdict placed_cells [format "%d" $cells] "about 68,000 (61,200 to 74,800)" \
    [expr { $cells >= 61200 && $cells <= 74800 }]
  verdict unplaced [format "%d" $unplaced] "0" [expr { $unplaced == 0 }]
}

# Find a clock tree on clk
# Before the tree is built the clk port drives the registers, gates and macros itself.
set clock_port [$block findBTerm clk]
if { $clock_port == "NULL" || [$clock_port getNet] == "NULL" } {
  error "no clk port in $layout"
}
set tree 0
foreach iterm [[$clock_port getNet] getITerms] {
  if { [regexp {^(BUF|HB|CKBUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]] } {
    set tree 1
  }
}

if { !$tree } {
  puts "metrics: clock_insertion and clock_skew  not measured, clk has no tree yet"
} else {
  # Time the tree at the slow corner
  # The kit's cells go first, because the first library read sets the units
  # of the SPEF and the constraints, and the macros' libraries are in ns and pF.
  foreach library [lsort [glob [file join $platform_dir lib NLDM asap7sc7p5t_*_SS_nldm_*.lib*]]] {
    if { [regexp {_(L|R|SL)VT_SS_} $library] && ![string match *FAKE* $library] } {
      read_liberty $library
    }
  }
  foreach macro $macro_masters {
    read_liberty [file join $platform_dir lib NLDM $macro.lib]
  }
  read_sdc $::env(METRICS_SDC)
  set_propagated_clock [all_clocks]

  # Take the extracted parasitics of a routed database
  # A routed database is timed only from its SPEF, never from estimates.
  set routed 0
  foreach net [$block getNets] {
    if { [$net getSigType] == "CLOCK" && [$net getWire] != "NULL" } {
      set routed 1
      break
    }
  }
  set spef [file rootname $layout].spef
  if { $routed } {
    if { ![file exists $spef] } {
      error "routed database $layout has no parasitics in $spef"
    }
    puts "metrics: reading $spef"
    read_spef $spef
  } else {
    puts "metrics: placed database, clock wires estimated on M5 as in the flow"
    source [file join $platform_dir setRC.tcl]
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  report_worst_slack -max

  # Latency at every register and macro clock pin on clk
  set latencies {}
  foreach pin [get_pins -hierarchical -filter "is_register_clock == 1"] {
    if { "clk" ni [lmap clock [get_property $pin clocks] { get_name $clock }] } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { ![string is double -strict $arrival] } {
      error "no clock arrival at [get_full_name $pin]"
    }
    lappend latencies $arrival
  }
  if { [llength $latencies] == 0 } {
    error "no register clock pins on clk"
  }
  set latest [tcl::mathfunc::max {*}$latencies]
  set earliest [tcl::mathfunc::min {*}$latencies]
  # Both figures are late arrivals at the slow corner with the late derate.
  verdict clock_insertion [format "%.1f ps (%d pins)" $latest [llength $latencies]] "at most 350 ps" \
    [expr { $latest <= 350.0 }]
  verdict clock_skew [format "%.1f ps" [expr { $latest - $earliest }]] "at most 80 ps" \
    [expr { $latest - $earliest <= 80.0 }]
}

if { $failures > 0 } {
  puts "metrics: $failures FAIL"
  exit 1
}
puts "metrics: all PASS"
