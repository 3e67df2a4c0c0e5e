# Scan chain count

set netlist $::env(SCAN_NETLIST)
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]

# Read the cells, macros and netlist
read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  read_lef [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
  read_lef [file join $platform_dir lef $macro.lef]
}
if { ![file exists $netlist] } {
  error "netlist $netlist is missing"
}
read_verilog $netlist
link_design rre
set block [ord::get_db_block]

# Follow a net through buffers and inverters
# Returns pairs of a load (SI pin or the chain's scan_out) and the inverters passed on the way.
proc chain_loads { net out_port inverted } {
  set loads {}
  if { $net == "NULL" } {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if { [regexp {^(BUF|HB|CKBUF)} $master] || [regexp {^(INV|CKINV)} $master] } {
      set step [expr { [regexp {^(INV|CKINV)} $master] ? 1 : 0 }]
      foreach output [[$iterm getInst] getITerms] {
        if { [$output isOutputSignal] } {
          lappend loads {*}[chain_loads [$output getNet] $out_port [expr { $inverted + $step }]]
        }
      }
    } elseif { [[$iterm getMTerm] getName] == "SI" } {
      lappend loads [list $iterm $inverted]
    }
  }
  foreach bterm [$net getBTerms] {
    if { $bterm == $out_port } {
      lappend loads [list $bterm $inverted]
    }
  }
  return $loads
}

# Count the scan flops
# A free spare flip-flop (spare_*) has its clock pin on its group's tie net
# and is on no chain, so it is counted apart and must not be found on a
# chain. A spare flip-flop that an ECO clocks is a scan flop like any other.
proc free_spare { inst } {
  if { ![string match spare_* [$inst getName]] } {
    return 0
  }
  set net [[$inst findITerm CLK] getNet]
  return [expr { $net == "NULL" || [string match spare_* [$net getName]] }]
}

set scan_flops 0
set spare_flops 0
set used_spares 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    if { [free_spare $inst] } {
      incr spare_flops
    } else {
      incr scan_flops
      if { [string match spare_* [$inst getName]] } {
        incr used_spares
      }
    }
  }
}
puts "scan chains: $scan_flops scan flops in the netlist ($used_spares of them spare flops in use),\
  and $spare_flops free spare flops off the chains"

# Walk each chain from scan_in to scan_out
set faults 0
set chained 0
for { set chain 0 } { $chain < 8 } { incr chain } {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if { $in_port == "NULL" || $out_port == "NULL" } {
    puts "scan chains: FAIL chain $chain has no scan_in or scan_out port"
    incr faults
    continue
  }
  set net [$in_port getNet]
  set length 0
  set inverters 0
  set ended 0
  while { $length <= $scan_flops } {
    set next ""
    set count 0
    foreach pair [chain_loads $net $out_port 0] {
      lassign $pair load passed
      incr count
      if { $load == $out_port } {
        set ended 1
        incr inverters $passed
      } elseif { [string match *dbITerm* $load] } {
        set next [$load getInst]
        set next_passed $passed
      }
    }
    if { $count != 1 } {
      puts "scan chains: FAIL chain $chain forks or stops after $length flops ($count loads)"
      incr faults
      break
    }
    if { $ended } {
      break
    }
    incr length
    incr inverters $next_passed
    if { ![string match SDFH* [[$next getMaster] getName]] } {
      puts "scan chains: FAIL chain $chain reaches [$next getName], which is not a scan flop"
      incr faults
      break
    }
    if { [free_spare $next] } {
      puts "scan chains: FAIL chain $chain reaches free spare flop [$next getName]"
      incr faults
      break
    }
    set net [[$next findITerm QN] getNet]
  }
  if { $ended } {
    puts "scan chains: chain $chain length $length inverters $inverters"
    incr chained $length
  }
}

# Every scan flop must be on exactly one chain
if { $chained != $scan_flops } {
  puts "scan chains: FAIL $chained flops on the chains, $scan_flops in the netlist"
  incr faults
}
if { $faults > 0 } {
  puts "scan chains: $faults faults"
  exit 1
}
puts "scan chains: counted, $chained flops on 8 chains"
