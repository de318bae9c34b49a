proc cell_kind {master} {
  set name [$master getName]
  if {![info exists ::cell_kinds($name)]} {
    set cell [lindex [get_lib_cells -quiet $name] 0]
    if {$cell eq "" || [$master isBlock]} {
      set ::cell_kinds($name) macro
    } elseif {[get_property $cell is_clock_gate]} {
      set ::cell_kinds($name) gate
    } elseif {[get_property $cell is_sequential]} {
      set ::cell_kinds($name) register
    } elseif {[get_property $cell is_buffer]} {
      set ::cell_kinds($name) buffer
    } elseif {[get_property $cell is_inverter]} {
      set ::cell_kinds($name) inverter
    } else {
      set ::cell_kinds($name) logic
    }
  }
  return $::cell_kinds($name)
}

proc output_iterms {inst} {
  lsearch -all -inline -not [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : ""}}] {}
}

proc input_iterms {inst} {
  lsearch -all -inline -not [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] {}
}

proc data_iterms {inst} {
  lsearch -all -inline -not [lmap iterm [input_iterms $inst] {expr {[$iterm isClocked] ? "" : $iterm}}] {}
}

proc loads {net} {
  lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] {}
}

proc nets_of {iterms} {
  lsearch -all -inline -not [lmap iterm $iterms {expr {[$iterm getNet] eq "NULL" ? "" : [$iterm getNet]}}] {}
}

# registers that drive these nets through logic
proc registers_behind {nets} {
  set found [dict create]
  set seen [dict create]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      switch [cell_kind [$inst getMaster]] {
        register { dict set found [$inst getName] $inst }
        macro - gate {}
        default { lappend next {*}[nets_of [data_iterms $inst]] }
      }
    }
    set nets $next
  }
  dict values $found
}

# registers that these nets reach through logic
proc registers_ahead {nets} {
  set found [dict create]
  set seen [dict create]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach load [loads $net] {
        set inst [$load getInst]
        switch [cell_kind [$inst getMaster]] {
          register {
            if {![$load isClocked]} {
              dict set found [$inst getName] $inst
            }
          }
          macro - gate {}
          default { lappend next {*}[nets_of [output_iterms $inst]] }
        }
      }
    }
    set nets $next
  }
  dict values $found
}

proc clock_pin {inst} {
  foreach iterm [input_iterms $inst] {
    if {[$iterm isClocked]} {
      return [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  error "no clock pin on [$inst getName]"
}

proc clock_of {inst} {
  set name [$inst getName]
  if {![info exists ::clock_names($name)]} {
    set ::clock_names($name) [lmap clock [get_property [get_pins [clock_pin $inst]] clocks] {get_name $clock}]
  }
  return $::clock_names($name)
}

# registers of each clock that exchange data with the other
proc crossing_registers {} {
  set block [ord::get_db_block]
  set crossing [dict create clk {} aclk {}]
  set partners [dict create]
  foreach cell [all_registers -clock aclk -edge_triggered -cells] {
    set inst [$block findInst [get_full_name $cell]]
    set found 0
    foreach other [concat [registers_ahead [nets_of [output_iterms $inst]]] [registers_behind [nets_of [data_iterms $inst]]]] {
      if {"clk" in [clock_of $other]} {
        dict set partners [$other getName] $other
        set found 1
      }
    }
    if {$found} {
      dict lappend crossing aclk $inst
    }
  }
  dict set crossing clk [dict values $partners]
  return $crossing
}

# late clock arrival at the slow corner
proc arrival {pin_name} {
  get_property [get_pins $pin_name] arrival_max_rise
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
