# Request port registers by the west edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Follow a net through buffers and inverters to the cells it reaches
proc cells_behind { net } {
  set cells {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend cells {*}[cells_behind [$output getNet]]
        }
      }
    } else {
      lappend cells $inst
    }
  }
  return $cells
}

# Follow a net back through buffers and inverters to the cell that drives it
proc cell_ahead { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set inst [$iterm getInst]
      if { ![regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
        return $inst
      }
      return [cell_ahead [[$inst findITerm A] getNet]]
    }
  }
  return ""
}

proc is_register { inst } {
  return [regexp {^(SDFH|DFFH|DFFASRHQN)} [[$inst getMaster] getName]]
}

# Find the registers of the request pins
# An output driven by a gate takes the registers that feed the gate.
set members {}
foreach bterm [$block getBTerms] {
  if { ![string match req_* [$bterm getName]] || [$bterm getNet] == "NULL" } {
    continue
  }
  if { [$bterm getIoType] == "INPUT" } {
    foreach inst [cells_behind [$bterm getNet]] {
      if { [is_register $inst] } {
        lappend members $inst
      }
    }
  } else {
    set inst [cell_ahead [$bterm getNet]]
    if { $inst == "" } {
      continue
    }
    if { [is_register $inst] } {
      lappend members $inst
    } else {
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
          set driver [cell_ahead [$iterm getNet]]
          if { $driver != "" && [is_register $driver] } {
            lappend members $driver
          }
        }
      }
    }
  }
}
set members [lsort -unique $members]
if { [llength $members] == 0 } {
  utl::error FLW 941 "Port registers: no registers found behind the request pins"
}

# Keep them between the west core edge and bank 0, over the request pins
# Left free, the placer pulled them 60 to 270 um east towards the logic that
# reads them, and each request pin then crossed banks 0 and 1 through up to
# three repeaters inside its 445 ps budget. The box spans the pins' height
# (the QP context's, as in pins.tcl) and keeps the 2 um halo of the macro.
set core [$block getCoreArea]
set right ""
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { $master_name == "fakeram_256x128" && [regexp {u_rob_bank0[./_]u_lo} [$inst getName]] } {
    set right [expr { [[$inst getBBox] xMin] - round(2.0 * $dbu) }]
  } elseif { $master_name == "fakeram_256x64" } {
    set bottom [[$inst getBBox] yMin]
    set top [[$inst getBBox] yMax]
  }
}
if { $right == "" || ![info exists bottom] } {
  utl::error FLW 942 "Port registers: bank 0 or the QP context is missing"
}
set region [odb::dbRegion_create $block request_ports]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] $bottom $right $top
set group [odb::dbGroup_create $region request_ports]
foreach inst $members {
  $group addInst $inst
}
puts [format "Port registers: %d request registers kept in x %.1f to %.1f um, y %.1f to %.1f um" [llength $members] \
  [expr { double([$core xMin]) / $dbu }] [expr { double($right) / $dbu }] \
  [expr { double($bottom) / $dbu }] [expr { double($top) / $dbu }]]
