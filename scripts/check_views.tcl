set failures 0

proc result {passed text} {
  global failures
  if {$passed} {
    puts "PASS views: $text"
  } else {
    puts "FAIL views: $text"
    incr failures
  }
}

proc stop {text} {
  puts "FAIL views: $text"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
  return $::env($name)
}

proc input {name} {
  set path [setting $name]
  if {![file readable $path]} {
    stop "missing input $path"
  }
  return $path
}

proc ns {value} {
  format %.3f $value
}

set corner [setting VIEWS_CORNER]
set tolerance [setting VIEWS_TOLERANCE]
set out [setting VIEWS_OUT]
file mkdir $out

# clock periods
package require json
set design [expr {[info exists ::env(JET_NWL_DESIGN)] && $::env(JET_NWL_DESIGN) ne "" ? $::env(JET_NWL_DESIGN) : "design.json"}]
if {![file readable $design]} {
  stop "missing input $design"
}
if {[catch {
  set handle [open $design]
  set text [read $handle]
  close $handle
  set clocks [dict get [::json::json2dict $text] clocks]
} message]} {
  stop "cannot read the clocks of $design: $message"
}
set periods {}
foreach clock $clocks {
  if {[dict exists $clock port] && [dict exists $clock period_ns]} {
    dict set periods [dict get $clock port] [dict get $clock period_ns]
  }
}
foreach clock {clk aclk} {
  if {![dict exists $periods $clock] || ![string is double -strict [dict get $periods $clock]]
      || [dict get $periods $clock] <= 0} {
    stop "$design gives no period for $clock"
  }
}

# worst path over every path group
proc worst_path {args} {
  set worst ""
  foreach end [sta::find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  return $worst
}

# Both sessions take a port's figure from its worst path in the same way. An input's is its setup or hold
# time at the pin, counted from the clock edge and the data arrival ahead of the driving cells, so that the
# flat figure holds the clock tree and the data path inside the block as the model's arc does. An output's
# is its arrival at the pin.
proc figure {end side} {
  if {[$end is_output_delay]} {
    return [sta::time_sta_ui [$end data_arrival_time]]
  }
  set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
  set clock [$end target_clk_delay]
  if {$side eq "max"} {
    return [sta::time_sta_ui [expr {[$end margin] + $data - $clock}]]
  }
  sta::time_sta_ui [expr {[$end margin] - $data + $clock}]
}

# One session holds one design, so the netlist is timed flat in a session of its own, and the model's
# session reads the table that this one writes.
if {[setting VIEWS_STEP] eq "flat"} {
  set sdc [input VIEWS_SDC]
  set netlist [input VIEWS_NETLIST]
  set spef [input VIEWS_SPEF]
  foreach name {VIEWS_MACRO_LEFS VIEWS_MACRO_LIBS} {
    foreach path [setting $name] {
      if {![file readable $path]} {
        stop "missing input $path"
      }
    }
  }

  foreach lef [concat [input VIEWS_TECH_LEF] [input VIEWS_CELL_LEF] [setting VIEWS_MACRO_LEFS]] {
    if {[catch {read_lef $lef} message]} {
      stop "cannot read $lef: $message"
    }
  }
  foreach lib [concat [input VIEWS_CELL_LIB] [setting VIEWS_MACRO_LIBS]] {
    if {[catch {read_liberty $lib} message]} {
      stop "cannot read $lib: $message"
    }
  }
  if {[catch {read_verilog $netlist; link_design jet_nwl} message]} {
    stop "cannot link $netlist: $message"
  }
  if {[catch {read_spef $spef} message]} {
    stop "cannot read $spef: $message"
  }

  # Spare cells and the unused address bits have no parasitics, and a timed port must have them.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]} {
    stop "cannot read the parasitic annotation of $spef"
  }
  set bare {}
  foreach line [split $report \n] {
    dict set bare [string trim $line] 1
  }

  # constraints as sign-off reads them
  set ::clock_tree_built 1
  if {[catch {source $sdc} message]} {
    stop "cannot read $sdc: $message"
  }
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  foreach clock {clk aclk} {
    set timed [sta::time_sta_ui [[lindex [get_clocks $clock] 0] period]]
    if {abs($timed - [dict get $periods $clock]) > 0.0005} {
      stop "$sdc sets $clock to [ns $timed] ns, and $design to [dict get $periods $clock] ns"
    }
  }
  puts "views: flat $netlist, $spef, $unannotated drivers without parasitics"

  set rows {}
  foreach {way ports} [list -from [all_inputs -no_clocks] -to [all_outputs]] {
    foreach port $ports {
      set name [get_full_name $port]
      foreach {check side} {setup max hold min} {
        set end [worst_path $way $port -path_delay $side]
        if {$end eq ""} continue
        if {[dict exists $bare $name]} {
          stop "$spef has no parasitics at $name, which is timed"
        }
        lappend rows [list path $name $check [format %.4f [figure $end $side]] [format %.4f [sta::time_sta_ui [$end slack]]] \
          [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]] [get_name [$end target_clk]]]
      }
    }
  }
  if {![llength $rows]} {
    stop "$netlist times no path at a port"
  }

  set table [file join $out flat_$corner.tsv]
  set handle [open $table.part w]
  puts $handle [join [list corner $corner] \t]
  foreach clock {clk aclk} {
    puts $handle [join [list period $clock [dict get $periods $clock]] \t]
  }
  puts $handle [join {path port check figure slack start end clock} \t]
  foreach row $rows {
    puts $handle [join $row \t]
  }
  close $handle
  file rename -force $table.part $table
  puts "views: $corner: [llength $rows] port paths timed flat, in $table"
  exit 0
}

# views
foreach name {VIEWS_TECH_LEF VIEWS_CELL_LEF VIEWS_BLOCK_LEF} {
  if {[catch {read_lef [input $name]} message]} {
    stop "cannot read [setting $name]: $message"
  }
}
foreach name {VIEWS_CELL_LIB VIEWS_BLOCK_LIB} {
  if {[catch {read_liberty [input $name]} message]} {
    stop "cannot read [setting $name]: $message"
  }
}

set master [[ord::get_db] findMaster jet_nwl]
if {$master eq "NULL"} {
  stop "[setting VIEWS_BLOCK_LEF] has no macro jet_nwl"
}
set model [lindex [get_lib_cells -quiet */jet_nwl] 0]
if {$model eq ""} {
  stop "[setting VIEWS_BLOCK_LIB] has no cell jet_nwl"
}

# pins of the abstract against pins of the model
set lef_pins {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  dict set lef_pins [$term getName] [string tolower [$term getIoType]]
}

set lib_pins {}
set ports [$model liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  set direction [sta::liberty_port_direction $port]
  if {$direction in {power ground}} continue
  if {[$port is_bus]} {
    set bits [$port member_iterator]
    while {[$bits has_next]} {
      dict set lib_pins [[$bits next] name] $direction
    }
    $bits finish
  } else {
    dict set lib_pins [$port name] $direction
  }
}
$ports finish

set missing 0
foreach pin [lsort -dictionary [dict keys $lef_pins]] {
  if {![dict exists $lib_pins $pin]} {
    puts "FAIL views: LEF pin $pin has no pin in the Liberty model"
    incr missing
  } elseif {[dict get $lib_pins $pin] ne [dict get $lef_pins $pin]} {
    puts "FAIL views: $pin is [dict get $lef_pins $pin] in the LEF and [dict get $lib_pins $pin] in the Liberty model"
    incr missing
  }
}
foreach pin [lsort -dictionary [dict keys $lib_pins]] {
  if {![dict exists $lef_pins $pin]} {
    puts "FAIL views: Liberty pin $pin has no pin in the LEF"
    incr missing
  }
}
incr failures $missing
result [expr {$missing == 0}] "[dict size $lef_pins] signal pins of the LEF and [dict size $lib_pins] of the Liberty model agree"

# port budgets of the integration notes: clock, input delay, output delay
set budgets {
  in_valid {clk 3.2 {}} in_capture_en {clk 3.2 {}} in_i {clk 3.2 {}} in_q {clk 3.2 {}}
  bin_valid {clk {} 3.6} bin_index {clk {} 3.6} bin_i {clk {} 3.6} bin_q {clk {} 3.6}
  rpt_valid {clk {} 3.6} rpt_data {clk {} 3.6} rpt_ready {clk 3.6 {}}
  bist_en {clk 3.6 {}} bist_sel {clk 3.6 {}} bist_addr {clk 3.6 {}} bist_wdata {clk 3.6 {}} bist_half {clk 3.6 {}}
  bist_men {clk 3.6 {}} bist_wen {clk 3.6 {}} bist_ren {clk 3.6 {}} bist_rdata {clk {} 3.6}
  s_axi_awvalid {aclk 6.4 {}} s_axi_awaddr {aclk 6.4 {}} s_axi_wvalid {aclk 6.4 {}} s_axi_wdata {aclk 6.4 {}}
  s_axi_wstrb {aclk 6.4 {}} s_axi_bready {aclk 6.4 {}} s_axi_arvalid {aclk 6.4 {}} s_axi_araddr {aclk 6.4 {}}
  s_axi_rready {aclk 6.4 {}} s_axi_awready {aclk {} 6.4} s_axi_wready {aclk {} 6.4} s_axi_bvalid {aclk {} 6.4}
  s_axi_bresp {aclk {} 6.4} s_axi_arready {aclk {} 6.4} s_axi_rvalid {aclk {} 6.4} s_axi_rdata {aclk {} 6.4}
  s_axi_rresp {aclk {} 6.4}
}
set groups {in_* bin_* rpt_* s_axi_* bist_* scan_*}

proc budget {pin} {
  global budgets
  set base [regsub {\[\d+\]$} $pin {}]
  if {[dict exists $budgets $base]} {
    return [dict get $budgets $base]
  }
  if {[regexp {^scan_(in|out)\[(\d+)\]$} $pin -> way bit]} {
    set clock [expr {$bit == 7 ? "aclk" : "clk"}]
    set delay [expr {$bit == 7 ? 6.4 : 3.6}]
    return [expr {$way eq "in" ? [list $clock $delay {}] : [list $clock {} $delay]}]
  }
  return {}
}

proc group_of {pin} {
  foreach group $::groups {
    if {[string match $group $pin]} {
      return $group
    }
  }
  return ""
}

# sign-off's slack of each path, its mean clock arrival at the port registers and its periods
set facts [file join [setting VIEWS_SIGNOFF] $corner sta.tsv]
if {![file readable $facts]} {
  stop "missing input $facts"
}
set signoff {}
set mean_arrival {}
set signoff_periods {}
set file [open $facts]
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    slack {
      lassign $fields - side - - value end start
      if {![string is double -strict $value]} {
        stop "$facts: unreadable slack in '$line'"
      }
      dict set signoff [list $side $start $end] $value
    }
    reference {
      dict set mean_arrival [lindex $fields 1] [lindex $fields 3]
    }
    sdc {
      if {[lindex $fields 1] eq "create_clock"} {
        set name [lindex $fields [expr {[lsearch -exact $fields -name] + 1}]]
        set period [lindex $fields [expr {[lsearch -exact $fields -period] + 1}]]
        dict set signoff_periods $name $period
      }
    }
  }
}
close $file
foreach clock {clk aclk} {
  if {![dict exists $mean_arrival $clock]} {
    stop "$facts gives no mean arrival of $clock"
  }
  # Budgets and mean arrivals only compare at the periods that sign-off timed.
  if {[dict exists $signoff_periods $clock]
      && abs([dict get $signoff_periods $clock] - [dict get $periods $clock]) > 0.0005} {
    stop "$design sets $clock to [dict get $periods $clock] ns, and sign-off timed it at [ns [dict get $signoff_periods $clock]] ns"
  }
}
puts "views: periods from $design, clk [dict get $periods clk] ns, aclk [dict get $periods aclk] ns"
puts "views: sign-off $facts, [dict size $signoff] path slacks, mean arrival clk [ns [dict get $mean_arrival clk]] ns, aclk [ns [dict get $mean_arrival aclk]] ns"

# the worst path of each port in the flat netlist
set flat_table [input VIEWS_FLAT_TABLE]
set flat {}
set flat_corner ""
set flat_periods {}
set file [open $flat_table]
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    corner {
      set flat_corner [lindex $fields 1]
    }
    period {
      dict set flat_periods [lindex $fields 1] [lindex $fields 2]
    }
    path {
      lassign $fields - pin check figure slack start end clock
      if {$pin eq "port"} continue
      if {![string is double -strict $figure] || ![string is double -strict $slack] || $check ni {setup hold}} {
        stop "$flat_table: unreadable path in '$line'"
      }
      dict set flat $pin $check [list $figure $slack $start $end $clock]
    }
  }
}
close $file
if {$flat_corner ne $corner} {
  stop "$flat_table is timed at '$flat_corner', not at $corner"
}
foreach clock {clk aclk} {
  if {![dict exists $flat_periods $clock] || abs([dict get $flat_periods $clock] - [dict get $periods $clock]) > 0.0005} {
    stop "$flat_table is not timed at the periods of $design"
  }
}
if {![dict size $flat]} {
  stop "$flat_table holds no path"
}
puts "views: flat timing $flat_table, [dict size $flat] ports"

# wrapper: the block alone, with a top port for each of its pins
set wrapper [file join $out jet_nwl_wrapper_$corner.v]
set buses {}
set launched {}
set captured {}
foreach pin [lsort -dictionary [dict keys $lib_pins]] {
  if {![dict exists $lef_pins $pin]} continue
  set direction [dict get $lib_pins $pin]
  if {[regexp {^(\w+)\[(\d+)\]$} $pin -> base bit]} {
    dict set buses $base $bit $direction
  } else {
    dict set buses $pin {} $direction
  }
  if {![llength [budget $pin]]} continue
  if {$direction eq "input"} {
    lappend launched $pin
  } else {
    lappend captured $pin
  }
}

set handle [open $wrapper w]
puts $handle "// generated by scripts/check_views.tcl from [file tail [setting VIEWS_BLOCK_LIB]]"
puts $handle "module jet_nwl_wrapper ([join [dict keys $buses] {, }]);"
dict for {base bits} $buses {
  set direction [lindex [dict values $bits] 0]
  if {[dict keys $bits] eq {{}}} {
    puts $handle "  $direction $base;"
  } else {
    set order [lsort -integer [dict keys $bits]]
    puts $handle "  $direction \[[lindex $order end]:[lindex $order 0]\] $base;"
  }
}
puts $handle "  jet_nwl u_block ("
puts $handle [join [lmap base [dict keys $buses] {format "    .%s(%s)" $base $base}] ",\n"]
puts $handle "  );"
puts $handle "endmodule"
close $handle

if {[catch {read_verilog $wrapper; link_design jet_nwl_wrapper} message]} {
  stop "cannot link $wrapper: $message"
}

# clocks at the wrapper, with the block's uncertainty
set aclk_period [dict get $periods aclk]
create_clock -name clk -period [dict get $periods clk] [get_ports clk]
create_clock -name aclk -period $aclk_period -waveform [list 0 [expr {$aclk_period / 2.0}]] [get_ports aclk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
foreach {launch capture} {clk aclk aclk clk} {
  set_clock_uncertainty -setup 0.35 -from [get_clocks $launch] -to [get_clocks $capture]
  set_clock_uncertainty -hold 0.2 -from [get_clocks $launch] -to [get_clocks $capture]
}
# The model's arcs hold the block's own clock tree, which an ideal clock would take out again.
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {test_mode scan_en}]

# The chip drives and loads the pins as sign-off assumes. Sign-off's mean arrival counts from behind
# the driving cell of the clock pins, so that cell must stand here too, or every port is off by its
# delay and by the clock slew it gives (0.12 ns at the slow corner in run V3).
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk aclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.012 [all_outputs]

# The model's setup and hold arcs hold the 5% derates, and its clock-to-output arcs hold none, so the
# chip derates cell delays only. A check derate would scale the clock share of those arcs the wrong way.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay

# Port budgets count from the mean arrival at the registers. Sign-off times an input from that
# arrival late for setup and early for hold, and an output against the same side as its data, so an
# output keeps no derate between the block's register and the chip's.
foreach pin $launched {
  lassign [budget $pin] clock input
  set mean [dict get $mean_arrival $clock]
  set_input_delay -clock $clock -max [expr {$input + 1.05 * $mean}] [get_ports $pin]
  set_input_delay -clock $clock -min [expr {0.95 * $mean}] [get_ports $pin]
}
foreach pin $captured {
  lassign [budget $pin] clock - output
  set mean [dict get $mean_arrival $clock]
  set_output_delay -clock $clock -max [expr {$output - 1.05 * $mean}] [get_ports $pin]
  set_output_delay -clock $clock -min [expr {-0.95 * $mean}] [get_ports $pin]
}

set table [open [file join $out $corner.tsv] w]
puts $table [join {port group check model_figure flat_figure difference register wrapper_slack flat_slack signoff_slack} \t]
set summary {}
set untimed {}
set compared 0
set crosschecked 0
foreach pin [concat $launched $captured] {
  lassign [budget $pin] clock input output
  set group [group_of $pin]
  foreach {check side} {setup max hold min} {
    if {$input ne ""} {
      set end [worst_path -to [get_pins u_block/$pin] -path_delay $side]
    } else {
      set end [worst_path -to [get_ports $pin] -path_delay $side]
    }
    set in_flat [dict exists $flat $pin $check]
    if {$end eq ""} {
      if {$in_flat} {
        result 0 "$pin: the netlist times $check to [lindex [dict get $flat $pin $check] 3] and the model has no arc"
      } else {
        dict set untimed $pin 1
      }
      continue
    }
    set slack [sta::time_sta_ui [$end slack]]
    set model [figure $end $side]
    if {!$in_flat} {
      result 0 "$pin: the model has a $check arc and the netlist times no path there"
      continue
    }
    lassign [dict get $flat $pin $check] flat_figure flat_slack start end_pin
    # the register at the other end of the port's path
    set register [expr {$input ne "" ? $end_pin : $start}]
    set difference [expr {$model - $flat_figure}]
    # An output's hold figure is an early arrival, so a pessimistic model is the smaller one there.
    if {$input eq "" && $check eq "hold"} {
      set difference [expr {-$difference}]
    }
    incr compared

    # Sign-off keeps one path for each endpoint, which names the port's register only where that path
    # starts at the port.
    set key [list $side $start $end_pin]
    set reference ""
    if {[dict exists $signoff $key]} {
      set reference [dict get $signoff $key]
      incr crosschecked
      if {abs($reference - $flat_slack) > $tolerance} {
        puts "views: $pin $check: flat slack [ns $flat_slack] ns and sign-off's [ns $reference] ns at $register"
      }
    }
    puts $table [join [list $pin $group $check [ns $model] [ns $flat_figure] [ns $difference] $register [ns $slack] \
      [ns $flat_slack] [expr {$reference eq "" ? "-" : [ns $reference]}]] \t]

    set key [list $group $check]
    if {![dict exists $summary $key]} {
      dict set summary $key [list $slack $model $flat_figure $difference $pin $register]
    } else {
      set worst [dict get $summary $key]
      if {abs($difference) > abs([lindex $worst 3])} {
        set worst [list [lindex $worst 0] $model $flat_figure $difference $pin $register]
      }
      dict set summary $key [lreplace $worst 0 0 [expr {min([lindex $worst 0], $slack)}]]
    }
    if {$slack < 0} {
      result 0 "$pin: wrapper misses $check by [ns [expr {-$slack}]] ns"
    }
  }
}
close $table

# per group, at the port of the largest difference
puts [format "%-8s %-5s %13s %12s %12s %12s  %-16s %s" group check "wrapper slack" "model (ns)" "flat (ns)" \
  "difference" port register]
foreach group $groups {
  foreach check {setup hold} {
    if {![dict exists $summary [list $group $check]]} continue
    lassign [dict get $summary [list $group $check]] slack model flat_figure difference pin register
    puts [format "%-8s %-5s %13s %12s %12s %12s  %-16s %s" $group $check [ns $slack] [ns $model] [ns $flat_figure] \
      [ns $difference] $pin $register]
    puts "VIEWS $corner $group $check slack [ns $slack] model [ns $model] flat [ns $flat_figure] difference [ns $difference] at $pin register $register"
    result [expr {$slack >= 0}] "$corner $group $check: worst wrapper slack [ns $slack] ns"
    result [expr {abs($difference) <= $tolerance}] \
      "$corner $group $check: model and flat timing differ by [ns [expr {abs($difference)}]] ns at $pin, register $register (tolerance $tolerance)"
  }
}
if {[dict size $untimed]} {
  puts "views: untimed in the model and in the netlist: [lsort -dictionary [dict keys $untimed]]"
}
puts "views: $compared port checks compared with flat timing, $crosschecked of them also in sign-off's rows"
result [expr {$compared > 0}] "$corner: $compared port checks compared with flat timing"

if {$failures} {
  puts "views: $corner: $failures failures"
  exit 1
}
puts "views: $corner: all checks passed"
