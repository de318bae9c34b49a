# Stitches the scan chains by location after the first global placement. Chain SCAN_ACLK_CHAIN holds
# the aclk flip-flops, so that no chain changes clock; the clk flip-flops are shared out over the others.
set block [ord::get_db_block]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# flip-flops by clock
set domains [dict create]
foreach clock {clk aclk} {
  set flops {}
  foreach cell [all_registers -cells -edge_triggered -clock $clock] {
    if {[string match sg13g2_sdf* [get_property $cell ref_name]]} {
      lappend flops [$block findInst [get_full_name $cell]]
    }
  }
  dict set domains $clock $flops
}
set clk_count [llength [dict get $domains clk]]
set aclk_count [llength [dict get $domains aclk]]
set total [llength [lsearch -all -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] sg13g2_sdf*]]
if {$clk_count + $aclk_count != $total} {
  error "scan: $total scan flip-flops, but $clk_count on clk and $aclk_count on aclk"
}

# Each chain starts and ends at the flip-flops nearest its pins, so that its port paths stay short. The
# reset synchronizers are left out, since no chain may start or end on one.
source $::env(FLOW_DIR)/pin_places.tcl
set pin_places [floorplan_pin_places]
set chain_ends [dict create]
proc nearest {flops place} {
  lassign $place pin_x pin_y
  set best ""
  foreach inst $flops {
    if {[string match u_*_reset.* [$inst getName]]} {
      continue
    }
    lassign [centre $inst] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set clock [expr {$chain == $::env(SCAN_ACLK_CHAIN) ? "aclk" : "clk"}]
  set ends {}
  foreach pin [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    set end [nearest [dict get $domains $clock] [dict get $pin_places $pin]]
    dict set domains $clock [lsearch -all -inline -not -exact [dict get $domains $clock] $end]
    lappend ends $end
  }
  dict set chain_ends $chain $ends
}
set clk_count [llength [dict get $domains clk]]

# A flip-flop whose output feeds only the data pin of another (a synchronizer's first stage, a shift
# register) is followed by that one in the chain, so that the scan path adds no load to it.
proc segments {flops} {
  set members [dict create]
  foreach inst $flops {
    dict set members [$inst getName] $inst
  }
  set next [dict create]
  set taken [dict create]
  foreach inst $flops {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? "" : $iterm}}] {}]
    if {[llength $loads] != 1} {
      continue
    }
    set load [lindex $loads 0]
    set follower [[$load getInst] getName]
    if {[[$load getMTerm] getName] eq "D" && [dict exists $members $follower] && $follower ne [$inst getName]} {
      dict set next [$inst getName] $follower
      dict set taken $follower 1
    }
  }
  set result {}
  set placed [dict create]
  foreach inst $flops {
    set name [$inst getName]
    if {[dict exists $taken $name]} {
      continue
    }
    set segment {}
    while {![dict exists $placed $name]} {
      dict set placed $name 1
      lappend segment [dict get $members $name]
      if {![dict exists $next $name]} {
        break
      }
      set name [dict get $next $name]
    }
    lappend result $segment
  }
  foreach inst $flops {
    if {![dict exists $placed [$inst getName]]} {
      lappend result [list $inst]
    }
  }
  return $result
}

# one chain: up the west half of its stripe and back down the east half, from and to the south pins
proc order_chain {segments} {
  set keyed [lmap segment $segments {list {*}[centre [lindex $segment 0]] $segment}]
  set by_x [lsort -integer -index 0 $keyed]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -integer -index 1 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 1 [lrange $by_x $half end]]
  set chain {}
  foreach item [concat $up $down] {
    lappend chain {*}[lindex $item 2]
  }
  return $chain
}

# clk chains in stripes of equal length from west to east
set clk_chains [expr {$::env(SCAN_CHAINS) - 1}]
set keyed [lmap segment [segments [dict get $domains clk]] {list [lindex [centre [lindex $segment 0]] 0] $segment}]
set chains [dict create]
set stripe {}
set length 0
set index 0
foreach item [lsort -integer -index 0 $keyed] {
  lappend stripe [lindex $item 1]
  incr length [llength [lindex $item 1]]
  if {$length >= ($index + 1) * double($clk_count) / $clk_chains && $index < $clk_chains - 1} {
    dict set chains $index [order_chain $stripe]
    set stripe {}
    incr index
  }
}
dict set chains $index [order_chain $stripe]
dict set chains $::env(SCAN_ACLK_CHAIN) [order_chain [segments [dict get $domains aclk]]]

# stitch
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  if {![dict exists $chains $chain] || [llength [dict get $chains $chain]] == 0} {
    error "scan: chain $chain has no flip-flops"
  }
  lassign [dict get $chain_ends $chain] first last
  set flops [concat [list $first] [dict get $chains $chain] [list $last]]
  set source [port_net $block "scan_in\[$chain\]"]
  foreach inst $flops {
    [$inst findITerm SCD] connect $source
    set source [output_net $block $inst]
  }

  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[string match sg13g2_tie* [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $source
  puts "scan: chain $chain has [llength $flops] flip-flops"
}
