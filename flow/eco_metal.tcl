set out $::env(ECO_METAL_DIR)
read_db $::env(ECO_METAL_START)
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_METAL_PLAN)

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

proc cell_signatures {block} {
  set found [dict create]
  foreach inst [$block getInsts] {
    dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $found
}

set wires_before [wire_signatures $block]
set cells_before [cell_signatures $block]

# Metal fill would stand in the way of the new wires. The final stage's fill step draws it again, and it
# differs from the signed-off fill only around them.
set metal_fill [llength [$block getFills]]
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# the patch: each spare's inputs leave its tie net for the patch nets, and its output drives a new net
set touched {}
foreach gate $eco_gates {
  lassign $gate spare pins output loads
  set net [$block findNet $output]
  if {$net ne "NULL"} {
    error "eco: net $output exists"
  }
  odb::dbNet_create $block $output
  lappend touched $output
}
foreach gate $eco_gates {
  lassign $gate spare pins output loads
  set inst [$block findInst $spare]
  if {$inst eq "NULL" || ![string match spare_* $spare]} {
    error "eco: no spare $spare"
  }
  $inst setDoNotTouch 0
  foreach {pin name} $pins {
    set iterm [$inst findITerm $pin]
    set net [$block findNet $name]
    if {$iterm eq "NULL" || $net eq "NULL"} {
      error "eco: $spare/$pin or net $name not found"
    }
    set tie [$iterm getNet]
    if {$tie eq "NULL" || ![string match spare_* [$tie getName]]} {
      error "eco: $spare/$pin is not on a spare tie net"
    }
    $tie setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    lappend touched [$tie getName] $name
  }
  set outputs [lmap iterm [$inst getITerms] {
    expr {[$iterm isOutputSignal] ? $iterm : [continue]}
  }]
  if {[llength $outputs] != 1 || [[lindex $outputs 0] getNet] ne "NULL"} {
    error "eco: $spare has no free output"
  }
  [lindex $outputs 0] connect [$block findNet $output]
  foreach load $loads {
    lassign $load name pin
    set iterm [[$block findInst $name] findITerm $pin]
    lappend touched [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect [$block findNet $output]
  }
  $inst setDoNotTouch 1
}

set touched [lsort -unique $touched]
foreach name $touched {
  set net [$block findNet $name]
  $net setDoNotTouch 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter 64 -verbose 1 -no_timing
set antenna_violations [check_antennas -report_file $out/antenna.rpt]
set file [open $out/route_drc.rpt]
set router_violations [regexp -all -line {^violation type} [read $file]]
close $file

# what changed beside the patch
set wires_after [wire_signatures $block]
set rerouted {}
dict for {name wire} $wires_after {
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $wire} {
    lappend rerouted $name
  }
}
set cells_after [cell_signatures $block]
set cells_changed [lmap name [lsort -unique [concat [dict keys $cells_before] [dict keys $cells_after]]] {
  expr {[dict exists $cells_before $name] && [dict exists $cells_after $name]
    && [dict get $cells_before $name] eq [dict get $cells_after $name] ? [continue] : $name}
}]

file mkdir $::env(ECO_METAL_RESULTS)
write_db $::env(ECO_METAL_RESULTS)/5_route.odb

set report [open $out/changes.rpt w]
puts $report [list spares_used [llength $eco_gates]]
puts $report [list nets_touched [llength $touched]]
puts $report [list nets_rerouted [llength $rerouted]]
puts $report [list nets_rerouted_beside_patch [llength [lmap name $rerouted {expr {$name in $touched ? [continue] : $name}}]]]
puts $report [list cells_changed [llength $cells_changed]]
puts $report [list router_violations $router_violations]
puts $report [list antenna_violations $antenna_violations]
puts $report [list metal_fill_removed $metal_fill]
close $report

set report [open $out/nets.rpt w]
foreach name $rerouted {
  set net [$block findNet $name]
  puts $report [list [expr {$name in $touched ? "patch" : "neighbour"}] $name [[$net getWire] getLength]]
}
close $report
