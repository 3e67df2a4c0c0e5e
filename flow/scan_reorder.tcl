# Scan chain order by clock leaf

# Each chain keeps its flops and ports and is reordered after the clock tree,
# so that flops on one leaf net of the tree follow each other. A shift hop
# between two leaves sees their skew and took most of the hold delay cells on
# scan inputs (1,636 of 6,505 hops between leaves, 9 of 11,717 within one, on
# the layout of commit ff2d9fc). Runs of flops that feed each other's D pin,
# such as a synchronizer's two stages, move as one.
set block [ord::get_db_block]

# Find the scan flop whose SI a net reaches, through buffers
# Placement repair buffers the larger output nets, so an SI pin can sit
# behind buffers or inverter pairs of its predecessor's net. Repair keeps the
# polarity, so the pin can take the predecessor's output net itself.
proc flop_of_si { net } {
  set front [list $net]
  for { set depth 0 } { $depth < 8 && [llength $front] > 0 } { incr depth } {
    set next_front {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if { [[$iterm getMTerm] getName] == "SI" && [string match SDFH* $master] } {
          return $inst
        }
        if { [regexp {^(BUF|HB|INV)} $master] } {
          foreach output [$inst getITerms] {
            if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
              lappend next_front [$output getNet]
            }
          }
        }
      }
    }
    set front $next_front
  }
  return ""
}

# Tell whether a net reaches a port through buffers
proc reaches_port { net bterm } {
  set front [list $net]
  for { set depth 0 } { $depth < 8 && [llength $front] > 0 } { incr depth } {
    set next_front {}
    foreach net $front {
      if { [lsearch -exact [$net getBTerms] $bterm] >= 0 } {
        return 1
      }
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]] } {
          foreach output [[$iterm getInst] getITerms] {
            if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
              lappend next_front [$output getNet]
            }
          }
        }
      }
    }
    set front $next_front
  }
  return 0
}

# Remove buffers left without loads, and their nets
proc remove_idle_buffers { } {
  set removed 0
  set found 1
  while { $found } {
    set found 0
    foreach inst [[ord::get_db_block] getInsts] {
      if { ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch] } {
        continue
      }
      set output ""
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] } {
          set output [$iterm getNet]
        }
      }
      if { $output == "" || $output == "NULL" } {
        continue
      }
      if { [$output getSigType] != "SIGNAL" || [llength [$output getBTerms]] > 0
           || [llength [$output getITerms]] > 1 } {
        continue
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set found 1
    }
  }
  return $removed
}

proc leaf_of { inst } {
  set net [[$inst findITerm CLK] getNet]
  return [expr { $net == "NULL" ? "" : [$net getName] }]
}

# Tell whether a flop's output feeds the next flop's D pin alone
# SDFH has only QN, so the path may pass one inverter or buffer.
proc feeds_next { inst next } {
  set net [[$inst findITerm QN] getNet]
  for { set step 0 } { $step < 2 && $net != "NULL" } { incr step } {
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] != "SI" } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] != 1 } {
      return 0
    }
    set load [lindex $loads 0]
    if { [$load getInst] == $next && [[$load getMTerm] getName] == "D" } {
      return 1
    }
    if { ![regexp {^(INV|BUF)} [[[$load getInst] getMaster] getName]] } {
      return 0
    }
    set net "NULL"
    foreach iterm [[$load getInst] getITerms] {
      if { [$iterm isOutputSignal] } {
        set net [$iterm getNet]
      }
    }
  }
  return 0
}

set chain 0
set leaf_hops_before 0
set leaf_hops_after 0
while { [set bterm [$block findBTerm "scan_in\[$chain\]"]] != "NULL" } {
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  if { $out_bterm == "NULL" } {
    utl::error FLW 981 "Scan reorder: port scan_out\[$chain\] is missing"
  }

  # Walk the chain from its input port
  set members {}
  set net [$bterm getNet]
  while { $net != "NULL" && [set inst [flop_of_si $net]] != "" } {
    if { [llength $members] == 0 } {
      set first_net [[$inst findITerm SI] getNet]
    }
    lappend members $inst
    set net [[$inst findITerm QN] getNet]
    if { [llength $members] > 100000 } {
      utl::error FLW 982 "Scan reorder: chain $chain does not end"
    }
  }
  if { [llength $members] == 0 || $net == "NULL" || ![reaches_port $net $out_bterm] } {
    puts "Scan reorder: chain $chain passes a cell other than a buffer or inverter, so it keeps its order"
    incr chain
    continue
  }

  # Cut the chain into runs and group the runs by leaf net
  # Leaves are visited in the order in which the chain first reaches them,
  # which keeps the chain's path along its band. The last run stays last, so
  # that the last flop's output keeps its path to the scan output: placement
  # repair can share a buffer between that path and the flop's functional
  # loads, and moving the path's loads to another flop moved those too (the
  # layout of commit 5852c57 fed the loads of one tag's next-link bit from
  # another flop, and sign-off's equivalence check failed on seven registers).
  set runs {}
  set run {}
  set previous ""
  foreach inst $members {
    if { $previous != "" && [leaf_of $previous] != [leaf_of $inst] } {
      incr leaf_hops_before
    }
    if { $previous != "" && ![feeds_next $previous $inst] } {
      lappend runs $run
      set run {}
    }
    lappend run $inst
    set previous $inst
  }
  lappend runs $run
  set last_run [lindex $runs end]
  set runs [lrange $runs 0 end-1]
  set leaves {}
  array unset by_leaf
  foreach run $runs {
    set leaf [leaf_of [lindex $run 0]]
    if { ![info exists by_leaf($leaf)] } {
      lappend leaves $leaf
      set by_leaf($leaf) {}
    }
    lappend by_leaf($leaf) $run
  }
  set order {}
  foreach leaf $leaves {
    foreach run $by_leaf($leaf) {
      set order [concat $order $run]
    }
  }
  set order [concat $order $last_run]
  lappend runs $last_run
  if { [llength $order] != [llength $members] || [lindex $order end] != [lindex $members end] } {
    utl::error FLW 984 "Scan reorder: chain $chain lost flops"
  }

  # Stitch again in the new order
  # The first flop takes the net from the scan input and the others their
  # predecessor's output. The last flop is the same, so the scan output's
  # path is left as it is.
  set previous_net $first_net
  set previous ""
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous_net
    if { $previous != "" && [leaf_of $previous] != [leaf_of $inst] } {
      incr leaf_hops_after
    }
    set previous $inst
    set previous_net [[$inst findITerm QN] getNet]
  }
  puts "Scan reorder: chain $chain has [llength $order] flops in [llength $runs] runs on [llength $leaves] leaf nets"
  incr chain
}
if { $chain == 0 } {
  utl::error FLW 985 "Scan reorder: no scan_in ports"
}
puts "Scan reorder: $leaf_hops_before hops between leaf nets before, $leaf_hops_after after"
puts "Scan reorder: [remove_idle_buffers] buffers left without loads removed"
