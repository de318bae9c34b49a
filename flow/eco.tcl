source $::env(FLOW_DIR)/eco_timing.tcl
set out $::env(ECO_DIR)
set block [ord::get_db_block]
set db [ord::get_db]

write_slack_summary $out/slack_before.rpt

# pins of each net, so that a net whose cells changed or moved loses its wires
proc pin_signatures {block} {
  set found [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set found [$net getName] [lsort [lmap iterm [$net getITerms] {
      set inst [$iterm getInst]
      list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
    }]]
  }
  return $found
}

proc wire_signatures {block} {
  set found [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set found [$net getName] [list [$wire getLength] [$wire count]]
    }
  }
  return $found
}

# the routed design as it stands
set masters [dict create]
set locations [dict create]
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  } else {
    dict set masters [$inst getName] [$master getName]
    dict set locations [$inst getName] [$inst getLocation]
  }
}
set pins_before [pin_signatures $block]
set wires_before [wire_signatures $block]

# wire estimates for the nets that the repair changes
source $::env(ECO_SET_RC)

# Filler cells are taken out so that new and larger cells find room, and put back afterwards where
# nothing has taken their place. Metal fill would stand in the way of new wires, and the final stage's
# fill step puts it in again.
remove_fillers
set metal_fill [llength [$block getFills]]
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Cells stay where they are, so that only new and resized cells are legalized.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}

# Routed wires can load a driver past its Liberty limit, as an SRAM output in run N17 (66.5 fF on a 64 fF
# pin), so the design rules are repaired first, with a buffer where sizing cannot serve.
repair_design

# Setup is repaired by sizing alone. The wire of a new buffer is only known once it is routed, and in a
# trial with a setup margin of 0.25 ns the routed wires of 249 such buffers cost up to 0.54 ns more than
# the repair had counted on.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning -skip_buffer_removal \
  {*}$::env(ECO_REPAIR_ARGS)
# The repair weighs area against slack and can leave a setup miss that sizing alone mends. In run Y4 it
# left 0.100 ns on u_sss_unit's peak_target behind an inv_1 and a nor2b_1 with output slews of 0.78 and
# 0.89 ns on long wires. Each combinational driver on a path still failing at the slow corner whose output
# slew passes 0.4 ns takes the next drive strength of its cell, in up to three rounds, where the larger
# cell fits in its own place: a resized cell that legalization moves breaks the frozen placement.
proc fits_in_place {block inst master} {
  set box [$inst getBBox]
  set x_low [$box xMin]
  set x_high [expr {$x_low + [$master getWidth]}]
  set y_low [$box yMin]
  set y_high [$box yMax]
  if {$x_high > [[$block getCoreArea] xMax]} {
    return 0
  }
  foreach other [$block getInsts] {
    if {$other eq $inst || [$other getPlacementStatus] eq "NONE"} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMin] < $x_high && [$other_box xMax] > $x_low
        && [$other_box yMin] < $y_high && [$other_box yMax] > $y_low} {
      return 0
    }
  }
  return 1
}

proc upsize_slow_drivers {block db} {
  set resized 0
  foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max 0 -group_path_count 100 \
                      -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin is_clock]} {
        break
      }
      if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] < 0.4} {
        continue
      }
      set inst [$pin instance]
      if {![regexp {^(.*)_([0-9]+)$} [get_property $inst ref_name] -> base drive]} {
        continue
      }
      set odb_inst [$block findInst [get_full_name $inst]]
      foreach stronger {2 4 8 16} {
        set master [$db findMaster ${base}_$stronger]
        if {$stronger > $drive && $master ne "NULL" && [fits_in_place $block $odb_inst $master]} {
          replace_cell $inst ${base}_$stronger
          incr resized
          break
        }
      }
    }
  }
  return $resized
}

for {set round 0} {$round < 3} {incr round} {
  set resized [upsize_slow_drivers $block $db]
  puts "setup sizing round $round: $resized drivers resized"
  if {$resized == 0} {
    break
  }
}

repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(ECO_REPAIR_ARGS) {*}$::env(ECO_HOLD_ARGS)

# what the repair changed
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend added $name
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $name
    $inst setPlacementStatus PLACED
  }
}
set removed [lmap name [dict keys $masters] {expr {[$block findInst $name] eq "NULL" ? $name : [continue]}}]

detailed_placement
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
set moved [lmap name [dict keys $locations] {
  set inst [$block findInst $name]
  expr {$inst ne "NULL" && $name ni $resized && [$inst getLocation] ne [dict get $locations $name] ? $name : [continue]}
}]

# nets whose cells changed or moved are routed again
set pins_after [pin_signatures $block]
set unwired {}
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend unwired $name
  }
}
global_route -end_incremental

# fillers back in every place that no new, resized or moved cell covers
set changed {}
foreach name [concat $added $resized $moved] {
  set box [[$block findInst $name] getBBox]
  lappend changed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set restored 0
foreach filler $fillers {
  lassign $filler name master x y orient status
  set master [$db findMaster $master]
  set right [expr {$x + [$master getWidth]}]
  set top [expr {$y + [$master getHeight]}]
  set free 1
  foreach box $changed {
    lassign $box left bottom box_right box_top
    if {$x < $box_right && $left < $right && $y < $box_top && $bottom < $top} {
      set free 0
      break
    }
  }
  if {$free} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr restored
  }
}
filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
check_placement

detailed_route -output_drc $out/route_drc.rpt -droute_end_iter 64 -verbose 1
global_connect
set antenna_violations [check_antennas -report_file $out/antenna.rpt]
set file [open $out/route_drc.rpt]
set router_violations [regexp -all -line {^violation type} [read $file]]
close $file

# nets whose wiring differs from the routed design's, the router's detours around new wires included
set wires_after [wire_signatures $block]
set rerouted 0
set clocks_rerouted 0
dict for {name wire} $wires_after {
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $wire} {
    incr rerouted
    if {[[$block findNet $name] getSigType] eq "CLOCK"} {
      incr clocks_rerouted
    }
  }
}

# cells that the router added to cure antennas count as added too
set added [lmap inst [$block getInsts] {
  set name [$inst getName]
  expr {[[$inst getMaster] getType] ne "CORE_SPACER" && ![dict exists $masters $name] ? $name : [continue]}
}]

file mkdir $::env(ECO_RESULTS)
write_db $::env(ECO_RESULTS)/5_route.odb

set report [open $out/changes.rpt w]
puts $report [list cells_added [llength $added]]
puts $report [list cells_resized [llength $resized]]
puts $report [list cells_removed [llength $removed]]
puts $report [list cells_moved [llength $moved]]
puts $report [list nets_unwired [llength $unwired]]
puts $report [list nets_rerouted $rerouted]
puts $report [list clock_nets_rerouted $clocks_rerouted]
puts $report [list router_violations $router_violations]
puts $report [list antenna_violations $antenna_violations]
puts $report [list fillers_kept $restored [llength $fillers]]
puts $report [list metal_fill_removed $metal_fill]
puts $report [list margins $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)]
close $report

set report [open $out/changed_cells.rpt w]
foreach {kind names} [list added $added resized $resized removed $removed moved $moved] {
  foreach name [lsort $names] {
    set inst [$block findInst $name]
    puts $report [list $kind $name [expr {$inst eq "NULL" ? [dict get $masters $name] : [[$inst getMaster] getName]}]]
  }
}
close $report
