# Each port's register stage is held in a strip at its own edge, beside its pins, so that a port path
# spends its budget on the pin and not on a wire across the die. The strips admit other cells too.
source $::env(FLOW_DIR)/netlist_walk.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set density $::env(PORT_REGION_DENSITY)
set margin [expr {round($::env(PORT_REGION_MARGIN) * $units)}]
set least_depth [expr {round($::env(PORT_REGION_DEPTH) * $units)}]

# the pins are placed after this step
source $::env(FLOW_DIR)/pin_places.tcl
set pin_places [floorplan_pin_places]

set die [$block getDieArea]
set core [$block getCoreArea]
set macro_boxes {}
set halo [expr {round($::env(MACRO_HALO) * $units)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc port_edge {x y die} {
  if {$x == [$die xMin]} { return west }
  if {$x == [$die xMax]} { return east }
  if {$y == [$die yMin]} { return south }
  if {$y == [$die yMax]} { return north }
  error "port regions: a pin at $x $y is on no edge"
}

# name, input and output ports by bus name
set port_sets {
  west_inputs {in_valid in_capture_en in_i in_q} {}
  bins {} {bin_*}
  reports {rpt_ready} {rpt_valid rpt_data}
  axi {s_axi_awvalid s_axi_awaddr s_axi_wvalid s_axi_wdata s_axi_wstrb s_axi_bready s_axi_arvalid
    s_axi_araddr s_axi_rready} {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp s_axi_arready
    s_axi_rvalid s_axi_rdata s_axi_rresp}
  bist {bist_en bist_sel bist_addr bist_wdata bist_half bist_men bist_wen bist_ren} {bist_rdata}
  resets {rst_n aresetn} {}
}

# A reset reaches every register through its synchronizer, so only the synchronizer is its stage.
set stage_patterns {resets {u_core_reset.* u_axi_reset.*}}

set strips {}
foreach {name inputs outputs} $port_sets {
  set members [dict create]
  set places {}
  foreach {patterns direction} [list $inputs in $outputs out] {
    foreach pattern $patterns {
      set matched 0
      foreach bterm [$block getBTerms] {
        if {![string match $pattern [regsub {\[\d+\]$} [$bterm getName] ""]]} {
          continue
        }
        incr matched
        if {![dict exists $pin_places [$bterm getName]]} {
          error "port regions: no place for pin [$bterm getName]"
        }
        lappend places [dict get $pin_places [$bterm getName]]
        set nets [expr {[$bterm getNet] eq "NULL" ? {} : [list [$bterm getNet]]}]
        set found [expr {$direction eq "in" ? [registers_ahead $nets] : [registers_behind $nets]}]
        if {[dict exists $stage_patterns $name]} {
          set found {}
          foreach pattern [dict get $stage_patterns $name] {
            foreach inst [$block getInsts] {
              if {[string match $pattern [$inst getName]]} {
                lappend found $inst
              }
            }
          }
        }
        foreach inst $found {
          dict set members [$inst getName] $inst
        }
      }
      if {!$matched} {
        error "port regions: no port matches $pattern"
      }
    }
  }
  if {![dict size $members]} {
    error "port regions: no register at the $name ports"
  }

  set edges [lsort -unique [lmap place $places {port_edge {*}$place $die}]]
  if {[llength $edges] != 1} {
    error "port regions: the $name pins lie on several edges ($edges)"
  }
  set edge [lindex $edges 0]
  set along [lmap place $places {lindex $place [expr {$edge in {west east} ? 1 : 0}]}]
  set first [tcl::mathfunc::min {*}$along]
  set last [tcl::mathfunc::max {*}$along]
  set low [expr {max($first - $margin, $edge in {west east} ? [$core yMin] : [$core xMin])}]
  set high [expr {min($last + $margin, $edge in {west east} ? [$core yMax] : [$core xMax])}]
  lappend strips [dict create name $name members $members edge $edge first $first last $last low $low high $high]
}

# A cell can belong to one strip only, so where the margins of two groups on one edge meet, both strips
# end halfway between the groups' nearest pins.
for {set index 0} {$index < [llength $strips]} {incr index} {
  for {set other 0} {$other < [llength $strips]} {incr other} {
    set strip [lindex $strips $index]
    set next [lindex $strips $other]
    if {$index == $other || [dict get $strip edge] ne [dict get $next edge]} {
      continue
    }
    if {[dict get $strip first] <= [dict get $next last] && [dict get $next first] <= [dict get $strip last]} {
      error "port regions: the [dict get $strip name] and [dict get $next name] pins overlap"
    }
    if {[dict get $strip last] < [dict get $next first] && [dict get $strip high] > [dict get $next low]} {
      set middle [expr {([dict get $strip last] + [dict get $next first]) / 2}]
      dict set strip high $middle
      dict set next low $middle
      lset strips $index $strip
      lset strips $other $next
    }
  }
}

foreach strip $strips {
  dict with strip {}
  set area 0.0
  dict for {member inst} $members {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set depth [expr {max($least_depth, round($area / ($high - $low) / $density))}]
  switch $edge {
    west { set box [list [$core xMin] $low [expr {[$core xMin] + $depth}] $high] }
    east { set box [list [expr {[$core xMax] - $depth}] $low [$core xMax] $high] }
    south { set box [list $low [$core yMin] $high [expr {[$core yMin] + $depth}]] }
    north { set box [list $low [expr {[$core yMax] - $depth}] $high [$core yMax]] }
  }
  foreach macro $macro_boxes {
    if {[lindex $box 0] < [lindex $macro 2] && [lindex $macro 0] < [lindex $box 2] \
        && [lindex $box 1] < [lindex $macro 3] && [lindex $macro 1] < [lindex $box 3]} {
      error "port regions: the $name strip [lmap value $box {expr {$value / double($units)}}] meets a macro"
    }
  }

  set region [odb::dbRegion_create $block ports_$name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region ports_$name]
  dict for {member inst} $members {
    $group addInst $inst
  }
  puts [format "port regions: %-12s %3d cells, %4s strip %.1f %.1f %.1f %.1f um" $name [dict size $members] $edge \
    {*}[lmap value $box {expr {$value / double($units)}}]]
}
