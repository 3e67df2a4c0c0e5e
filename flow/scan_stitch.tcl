# Scan chain stitching by location

set chain_count 8
set block [ord::get_db_block]

# Collect the scan flops
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}
set flop_count [llength $flops]
if { $flop_count < $chain_count } {
  utl::error FLW 941 "Scan stitch: only $flop_count scan flops"
}

# Pair each flop with the one that its output alone feeds
# A synchronizer's first stage must feed nothing but its second stage, so that second
# stage always follows it in the chain, and no chain ends on a first stage. The path
# between them may pass one inverter or buffer, since SDFH has only QN.
proc single_load { net } {
  if { $net == "NULL" || [llength [$net getBTerms]] > 0 } {
    return ""
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] != 1 } {
    return ""
  }
  return [lindex $loads 0]
}
array set follower {}
array set is_follower {}
foreach inst $flops {
  set load [single_load [[$inst findITerm QN] getNet]]
  if { $load != "" && [regexp {^(INV|BUF)} [[[$load getInst] getMaster] getName]] } {
    set output ""
    foreach iterm [[$load getInst] getITerms] {
      if { [$iterm isOutputSignal] } {
        set output $iterm
      }
    }
    set load [expr { $output == "" ? "" : [single_load [$output getNet]] }]
  }
  if { $load == "" } {
    continue
  }
  set next [$load getInst]
  if { [[$load getMTerm] getName] == "D" && [string match SDFH* [[$next getMaster] getName]]
       && $next != $inst && ![info exists is_follower($next)] } {
    set follower($inst) $next
    set is_follower($next) 1
  }
}

# Group each leading flop with its followers
# A second pass picks up flops on a loop of pairs, which has no leading flop.
set groups {}
array set grouped {}
foreach pass {leading any} {
  foreach inst $flops {
    if { [info exists grouped($inst)] } {
      continue
    }
    if { $pass == "leading" && [info exists is_follower($inst)] } {
      continue
    }
    set group {}
    set member $inst
    while { $member != "" && ![info exists grouped($member)] } {
      lappend group $member
      set grouped($member) 1
      set member [expr { [info exists follower($member)] ? $follower($member) : "" }]
    }
    lassign [[lindex $group 0] getLocation] x y
    lappend groups [list $x $y $group]
  }
}

# Split the strip into bands of equal flop count, top to bottom
set placed 0
array set band {}
foreach group [lsort -real -decreasing -index 1 $groups] {
  set index [expr { min($chain_count - 1, $placed * $chain_count / $flop_count) }]
  lappend band($index) $group
  incr placed [llength [lindex $group 2]]
}

# Find the chain ports and the scan enable
proc port_net { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 942 "Scan stitch: port $name is missing"
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}
set enable_net [port_net scan_en]

# Name the clock gate that clocks a flop, or clk
proc clock_domain { inst } {
  set net [[$inst findITerm CLK] getNet]
  if { $net != "NULL" } {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
        return [[$iterm getInst] getName]
      }
    }
  }
  return clk
}

# Order the groups of a half band by clock domain, then by x
# A hop between flops behind different clock gates sees the skew between the
# gated branches, and took most of the hold buffers on the shift paths. So a
# half band visits one domain after another, in the order of their mean x, and
# each domain's flops in x order.
proc order_half { groups direction } {
  array set sum {}
  array set count {}
  set tagged {}
  foreach group $groups {
    set domain [clock_domain [lindex [lindex $group 2] 0]]
    if { ![info exists sum($domain)] } {
      set sum($domain) 0.0
      set count($domain) 0
    }
    set sum($domain) [expr { $sum($domain) + [lindex $group 0] }]
    incr count($domain)
    lappend tagged [concat $group [list $domain]]
  }
  set ranked {}
  foreach group [lsort -real $direction -index 0 $tagged] {
    set domain [lindex $group 3]
    lappend ranked [concat $group [list [expr { $sum($domain) / $count($domain) }]]]
  }
  return [lsort -real $direction -index 4 $ranked]
}

# Stitch each band west along its upper half and back east along its lower half
# The scan ports are on the east edge, so every chain starts and ends there. SDFH has
# only QN, so each chain inverts at every stage.
set domain_hops 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set members [lsort -real -decreasing -index 1 $band($chain)]
  set half [expr { [llength $members] / 2 }]
  set upper [order_half [lrange $members 0 [expr { $half - 1 }]] -decreasing]
  set lower [order_half [lrange $members $half end] -increasing]
  set last_domain ""
  foreach group [concat $upper $lower] {
    if { [lindex $group 3] != $last_domain } {
      incr domain_hops
      set last_domain [lindex $group 3]
    }
  }

  set previous [port_net "scan_in\[$chain\]"]
  set length 0
  foreach group [concat $upper $lower] {
    foreach inst [lindex $group 2] {
      [$inst findITerm SI] connect $previous
      [$inst findITerm SE] connect $enable_net
      incr length
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if { $previous == "NULL" } {
        set previous [odb::dbNet_create $block "scan_chain${chain}_$length"]
        $output connect $previous
      }
    }
  }

  # Move the scan output off its tie cell
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  if { $bterm == "NULL" } {
    utl::error FLW 943 "Scan stitch: port scan_out\[$chain\] is missing"
  }
  set old_net [$bterm getNet]
  if { $old_net != "NULL" } {
    $bterm disconnect
    set loads 0
    foreach iterm [$old_net getITerms] {
      if { ![$iterm isOutputSignal] } {
        incr loads
      }
    }
    if { $loads == 0 && [llength [$old_net getBTerms]] == 0 } {
      set ties {}
      foreach iterm [$old_net getITerms] {
        if { [string match TIE* [[[$iterm getInst] getMaster] getName]] } {
          lappend ties [$iterm getInst]
        }
      }
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old_net
    }
  }
  $bterm connect $previous
  puts "Scan stitch: chain $chain has $length flops"
}
puts "Scan stitch: $flop_count flops in $chain_count chains, [array size follower] kept behind the flop that feeds them"
puts "Scan stitch: $domain_hops runs of flops behind one clock gate or clk"
