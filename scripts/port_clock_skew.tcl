set failures 0

proc result {passed text} {
  global failures
  if {$passed} {
    puts "PASS clock: $text"
  } else {
    puts "FAIL clock: $text"
    incr failures
  }
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL clock: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc inputs {name} {
  foreach path [setting $name] {
    if {![file readable $path]} {
      puts "FAIL clock: missing input $path"
      exit 1
    }
  }
  return $::env($name)
}

set skew_limit [setting CHECK_SKEW_LIMIT]
set insertion_limit [setting CHECK_INSERTION_LIMIT]
set max_fanout [setting CHECK_MAX_FANOUT]

# design at the slow corner
set lefs [inputs CHECK_LEFS]
read_lef -tech [lindex $lefs 0]
foreach lef [lrange $lefs 1 end] {
  read_lef -library $lef
}
foreach lib [inputs CHECK_LIBS] {
  read_liberty $lib
}
read_def [inputs CHECK_DEF]
read_sdc [inputs CHECK_SDC]
set_propagated_clock [all_clocks]

if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef [inputs CHECK_SPEF]
  set parasitics "extracted parasitics"
} else {
  source [inputs CHECK_RC]
  estimate_parasitics -placement
  set parasitics "parasitics estimated from placement"
}

# The constraints derate early and late arrivals by 5%. The tree is judged on
# nominal arrivals, so that the skew is the tree's own and not the derate's.
foreach type {-cell_delay -net_delay} {
  set_timing_derate -early 1.0 $type
  set_timing_derate -late 1.0 $type
}

set block [ord::get_db_block]

# flip-flops, and the combinational arcs of every cell used
set flop_clock [dict create]
set clock_pin [dict create]
foreach clock [all_clocks] {
  foreach cell [all_registers -cells -edge_triggered -clock $clock] {
    set inst [sta::sta_to_db_inst $cell]
    if {![[$inst getMaster] isBlock]} {
      dict set flop_clock [$inst getName] [get_name $clock]
      dict set clock_pin [$inst getName] [$cell find_pin CLK]
    }
  }
}

set arcs [dict create]
proc arcs_of {master} {
  global arcs
  if {![dict exists $arcs $master]} {
    set found {}
    set cells [get_lib_cells -quiet */$master]
    if {[llength $cells] > 0} {
      foreach set [[lindex $cells 0] timing_arc_sets] {
        if {[$set role] eq "combinational"} {
          lappend found [[$set from] name] [[$set to] name]
        }
      }
    }
    dict set arcs $master $found
  }
  return [dict get $arcs $master]
}

# Port registers are the flip-flops whose data pins an input reaches, or whose output
# reaches an output, through combinational arcs alone. Clocks, resets and the
# mode pins are left out, since no port budget applies to them.
set skipped {clk aclk rst_n aresetn test_mode scan_en}
set port_registers [dict create]

foreach port [$block getBTerms] {
  set name [$port getName]
  set net [$port getNet]
  if {$name in $skipped || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {[$port getIoType] eq "INPUT"} {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        if {[dict exists $flop_clock [$inst getName]]} {
          dict set port_registers [$inst getName] 1
          continue
        }
        foreach {from to} [arcs_of $master] {
          if {$from eq $pin} {
            set next [[$inst findITerm $to] getNet]
            if {$next ne "NULL"} {
              lappend pending $next
            }
          }
        }
      } else {
        if {[$iterm getIoType] ne "OUTPUT"} {
          continue
        }
        if {[dict exists $flop_clock [$inst getName]]} {
          dict set port_registers [$inst getName] 1
          continue
        }
        foreach {from to} [arcs_of $master] {
          if {$to eq $pin} {
            set next [[$inst findITerm $from] getNet]
            if {$next ne "NULL"} {
              lappend pending $next
            }
          }
        }
      }
    }
  }
}

# Cells between the clock port and a register's clock pin, and the number of
# pins that the port itself drives; -1 where the path leaves the clock tree.
proc clock_path {inst} {
  set net [[$inst findITerm CLK] getNet]
  set levels 0
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return {-1 0}
    }
    set source [$driver getInst]
    set input ""
    foreach {from to} [arcs_of [[$source getMaster] getName]] {
      if {$to eq [[$driver getMTerm] getName]} {
        set input $from
      }
    }
    if {$input eq ""} {
      return {-1 0}
    }
    set net [[$source findITerm $input] getNet]
    incr levels
  }
  if {$net eq "NULL"} {
    return {-1 0}
  }
  list $levels [llength [$net getITerms]]
}

# arrivals of the rising clock edge at each port register
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set arrivals {}
  set levels {}
  set root_fanout 0
  set untraced {}
  set unparsed {}
  dict for {name _} $port_registers {
    if {[dict get $flop_clock $name] ne $clock} {
      continue
    }
    lassign [clock_path [$block findInst $name]] depth fanout
    if {$depth < 0} {
      lappend untraced $name
      continue
    }
    lappend levels $depth
    set root_fanout [expr {max($root_fanout, $fanout)}]
    with_output_to_variable text [list report_arrival -digits 4 [dict get $clock_pin $name]]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      lappend arrivals [list $late $name]
    } else {
      lappend unparsed $name
    }
  }

  set count [llength $arrivals]
  result [expr {$count > 0}] "$clock: $count port registers timed"
  result [expr {[llength $untraced] == 0}] [string trim "$clock: [llength $untraced] clock pins not traced to the port [lrange $untraced 0 2]"]
  result [expr {[llength $unparsed] == 0}] [string trim "$clock: [llength $unparsed] arrivals not read [lrange $unparsed 0 2]"]
  if {$count == 0} {
    continue
  }

  # A built tree starts with a root buffer at the port, and puts at least one
  # buffer ahead of every register. Without it the figures mean nothing.
  set shallowest [tcl::mathfunc::min {*}$levels]
  set built [expr {$root_fanout <= $max_fanout && $shallowest > 0}]
  result $built "$clock: port drives $root_fanout pins, at most $max_fanout, and each port register has $shallowest to [tcl::mathfunc::max {*}$levels] cells ahead of it, at least 1"
  if {!$built} {
    puts "clock: $clock has no clock tree, so its skew and insertion delay are not measured"
    continue
  }

  set sorted [lsort -real -index 0 $arrivals]
  lassign [lindex $sorted 0] earliest first
  lassign [lindex $sorted end] latest last
  set skew [expr {$latest - $earliest}]
  puts [format "clock: %s latest %.3f ns at %s" $clock $latest $last]
  puts [format "clock: %s earliest %.3f ns at %s" $clock $earliest $first]
  result [expr {$skew <= $skew_limit}] [format "%s: skew %.3f ns, at most %.3f" $clock $skew $skew_limit]
  result [expr {$latest <= $insertion_limit}] [format "%s: insertion delay %.3f ns, at most %.3f" $clock $latest $insertion_limit]
}

puts "clock: slow corner, $parasitics, [dict size $port_registers] port registers"
if {$failures > 0} {
  puts "clock: $failures failed"
  exit 1
}
puts "clock: all passed"
exit 0
