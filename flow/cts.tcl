set out $::env(CTS_REPORT_DIR)
file mkdir $out
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

source $::env(FLOW_DIR)/netlist_walk.tcl

# clk's tree below the port, through buffers and inverters, with each net's polarity
proc tree_nets {net inverted} {
  set found [list [list $net $inverted]]
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    set kind [cell_kind [$inst getMaster]]
    if {$kind ni {buffer inverter}} {
      continue
    }
    foreach output [nets_of [output_iterms $inst]] {
      lappend found {*}[tree_nets $output [expr {$inverted ^ ($kind eq "inverter")}]]
    }
  }
  return $found
}

estimate_parasitics -placement

# aclk padding
# The two trees are built apart, and aclk's is the smaller and earlier one. Buffers go in at its root
# until its registers that exchange data with clk registers see the same mean arrival as those.
set crossing [crossing_registers]
set clk_pins [lmap inst [dict get $crossing clk] {clock_pin $inst}]
set aclk_pins [lmap inst [dict get $crossing aclk] {clock_pin $inst}]
set port [$block findBTerm aclk]
set port_box [$port getBBox]
set pad_location [list [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}] [expr {[$port_box yMax] / double($dbu) + 5.0}]]
# The first pad drives the wire to the tree's root and the later ones little more than a pad, so the
# padding stops within half a pad's delay (0.05 ns).
set pads {}
while {1} {
  set gap [expr {[mean [lmap pin $clk_pins {arrival $pin}]] - [mean [lmap pin $aclk_pins {arrival $pin}]]}]
  if {$gap < 0.05 || [llength $pads] >= 20} {
    break
  }
  set pad [insert_buffer -net [$port getNet] -buffer_cell $::env(CLOCK_PAD_BUFFER) -buffer_name aclk_pad \
    -net_name aclk_pad -location $pad_location]
  lappend pads $pad
  estimate_parasitics -placement
}
foreach pad $pads {
  set_dont_touch $pad
}
puts [format "cts: %d pad buffers on aclk, crossing registers %.3f ns apart" [llength $pads] $gap]

# SRAM branches
# Each SRAM gets one buffer beside its clock pins, fed from the clk tree net whose arrival puts the pins
# SRAM_CLOCK_LEAD ahead of the mean of the registers that drive and read the SRAM. This lead is what
# lets the SRAM inputs meet their slow-corner hold times with one delay cell each.
set lead $::env(SRAM_CLOCK_LEAD)
set buffer_master [$db findMaster $::env(SRAM_CLOCK_BUFFER)]
set clock_net [[$block findBTerm clk] getNet]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set reach [expr {round($::env(SRAM_CLOCK_REACH) * $dbu)}]

proc driver_pin {net} {
  set driver [$net getFirstOutput]
  return [[$driver getInst] getName]/[[$driver getMTerm] getName]
}

set taps {}
foreach item [tree_nets $clock_net 0] {
  lassign $item net inverted
  set driver [$net getFirstOutput]
  if {$inverted || $driver eq "NULL" || [llength [loads $net]] >= $::env(MAX_FANOUT)} {
    continue
  }
  lappend taps [list $net [driver_pin $net] {*}[[$driver getInst] getLocation]]
}
puts "cts: [llength $taps] taps on the clk tree"

estimate_parasitics -placement
set pins_by_sram [dict create]
foreach {name pin} $::sram_clock_pins {
  dict lappend pins_by_sram $name $pin
}

# one buffer for each SRAM, just outside the halo on the edge that holds the pins
set branches [dict create]
dict for {name pins} $pins_by_sram {
  set sram [$block findInst $name]
  set registers [concat [registers_behind [nets_of [data_iterms $sram]]] [registers_ahead [nets_of [output_iterms $sram]]]]
  set xs {}
  set ys {}
  foreach pin $pins {
    set box [[$sram findITerm $pin] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set outline [$sram getBBox]
  if {$y - [$outline yMin] < [$outline yMax] - $y} {
    set y [expr {[$outline yMin] - $halo - 2 * $dbu}]
  } else {
    set y [expr {[$outline yMax] + $halo + 2 * $dbu}]
  }
  set buffer [odb::dbInst_create $block $buffer_master ${name}_clock_buffer]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block ${name}_clock]
  $branch setSigType CLOCK
  foreach iterm [output_iterms $buffer] {
    $iterm connect $branch
  }
  foreach pin $pins {
    [$sram findITerm $pin] connect $branch
  }
  dict set branches $name [list [lindex [input_iterms $buffer] 0] $x $y [lmap inst $registers {clock_pin $inst}] $buffer $branch]
}

# Taps are chosen twice over, the second time with every branch loading the tree. Each time the five
# taps nearest in time are tried, then five more with the delay that the best of them showed for the
# buffer and its wire.
set chosen [dict create]
foreach pass {first second} {
  dict for {name branch} $branches {
    lassign $branch buffer_input x y clock_pins
    set target [expr {[mean [lmap pin $clock_pins {arrival $pin}]] - $lead}]
    set sram_pin $name/[lindex [dict get $pins_by_sram $name] 0]
    set extra 0.3
    set best {}
    if {[dict exists $chosen $name]} {
      set net [$buffer_input getNet]
      set reached [arrival $sram_pin]
      set best [list [expr {$reached - $target}] $net [expr {$reached - [arrival [driver_pin $net]]}]]
    }
    set tried [dict create]
    for {set round 0} {$round < 3 && !([llength $best] && abs([lindex $best 0]) < 0.03)} {incr round} {
      if {[llength $best]} {
        set extra [lindex $best 2]
      }
      set ranked {}
      foreach tap $taps {
        lassign $tap net driver tap_x tap_y
        if {[dict exists $tried [$net getName]] || abs($tap_x - $x) + abs($tap_y - $y) > $reach} {
          continue
        }
        if {$net ne [$buffer_input getNet] && [llength [loads $net]] >= $::env(MAX_FANOUT)} {
          continue
        }
        lappend ranked [list [expr {abs([arrival $driver] + $extra - $target)}] $net $driver]
      }
      foreach candidate [lrange [lsort -real -index 0 $ranked] 0 4] {
        lassign $candidate estimate net driver
        dict set tried [$net getName] 1
        $buffer_input disconnect
        $buffer_input connect $net
        estimate_parasitics -placement
        set reached [arrival $sram_pin]
        set miss [expr {$reached - $target}]
        if {![llength $best] || abs($miss) < abs([lindex $best 0])} {
          set best [list $miss $net [expr {$reached - [arrival $driver]}]]
        }
      }
    }
    if {![llength $best]} {
      error "cts: no clk tree net within $::env(SRAM_CLOCK_REACH) um of $name"
    }
    $buffer_input disconnect
    $buffer_input connect [lindex $best 1]
    estimate_parasitics -placement
    dict set chosen $name [lindex $best 1]
  }
}
dict for {name branch} $branches {
  lassign $branch buffer_input x y clock_pins buffer net
  set_dont_touch [list [$buffer getName] [$net getName]]
}
global_connect
estimate_parasitics -placement

# constraints again, with the port budgets counted from the built tree
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup and hold with both corners loaded
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# leads after repair
set report [open $out/sram_clock.rpt w]
puts $report [format "%-16s %9s %14s %14s %8s  %s" SRAM registers "registers (ns)" "SRAM pins (ns)" lead tap]
dict for {name branch} $branches {
  lassign $branch buffer_input x y clock_pins
  set net [dict get $chosen $name]
  set registers_time [mean [lmap pin $clock_pins {arrival $pin}]]
  set sram_time [arrival $name/[lindex [dict get $pins_by_sram $name] 0]]
  puts $report [format "%-16s %9d %14.3f %14.3f %8.3f  %s" $name [llength $clock_pins] $registers_time $sram_time \
    [expr {$registers_time - $sram_time}] [$net getName]]
}
close $report

set stage "the clock tree"
source $::env(FLOW_DIR)/clock_report.tcl
source $::env(FLOW_DIR)/timing_report.tcl
source $::env(FLOW_DIR)/sram_hold_report.tcl

write_def $out/jet_nwl.def
