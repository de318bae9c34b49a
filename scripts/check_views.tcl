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

# sign-off's slack at each port, and its mean clock arrival at the port registers
set facts [file join [setting VIEWS_SIGNOFF] $corner sta.tsv]
if {![file readable $facts]} {
  stop "missing input $facts"
}
set signoff {}
set mean_arrival {}
set signoff_periods {}
set rows 0
set file [open $facts]
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    slack {
      lassign $fields - side role is_port value end start
      if {![string is double -strict $value]} {
        stop "$facts: unreadable slack in '$line'"
      }
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      if {$is_port} {
        set pin $end
      } elseif {[dict exists $lib_pins $start] && $role in {setup hold}} {
        set pin $start
      } else {
        continue
      }
      if {![dict exists $signoff $pin $check] || $value < [dict get $signoff $pin $check]} {
        dict set signoff $pin $check $value
      }
      incr rows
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
puts "views: sign-off $facts, $rows port slacks, mean arrival clk [ns [dict get $mean_arrival clk]] ns, aclk [ns [dict get $mean_arrival aclk]] ns"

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

proc worst {end_object side} {
  set end [lindex [sta::find_timing_paths -to $end_object -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
    -unique_paths_to_endpoint] 0]
  if {$end eq ""} {
    return {}
  }
  list [sta::time_sta_ui [$end slack]] [sta::time_sta_ui [$end margin]] [sta::time_sta_ui [$end data_arrival_time]]
}

set table [open [file join $out $corner.tsv] w]
puts $table "port\tgroup\tcheck\tmodel_figure\twrapper_slack\tsignoff_slack\tsignoff_figure\tdifference"
set summary {}
set untimed {}
set uncompared {}
foreach pin [concat $launched $captured] {
  lassign [budget $pin] clock input output
  set group [group_of $pin]
  foreach {check side} {setup max hold min} {
    if {$input ne ""} {
      set found [worst [get_pins u_block/$pin] $side]
    } else {
      set found [worst [get_ports $pin] $side]
    }
    set in_signoff [dict exists $signoff $pin $check]
    if {![llength $found]} {
      if {$in_signoff} {
        result 0 "$pin: sign-off times $check at [ns [dict get $signoff $pin $check]] ns and the model has no arc"
      } else {
        dict set untimed $pin 1
      }
      continue
    }
    lassign $found slack margin data
    # model figure: setup or hold constraint at an input, clock-to-output at an output
    set figure [expr {$input ne "" ? $margin : $data}]
    # Sign-off keeps the worst path of each register, so a port whose register has a worse start
    # inside the block has no figure of its own there.
    if {!$in_signoff} {
      puts "views: $pin: $check slack [ns $slack] ns, not compared, since sign-off names another start at its register"
      dict lappend uncompared $check $pin
      result [expr {$slack >= 0}] "$corner $pin $check: wrapper slack [ns $slack] ns"
      continue
    }
    set reference [dict get $signoff $pin $check]
    # the model figure that would give sign-off's slack against the same budget
    set sign [expr {$input eq "" && $check eq "hold" ? -1 : 1}]
    set matched [expr {$figure + $sign * ($slack - $reference)}]
    set difference [expr {$figure - $matched}]
    puts $table [join [list $pin $group $check [ns $figure] [ns $slack] [ns $reference] [ns $matched] [ns $difference]] \t]
    set key [list $group $check]
    if {![dict exists $summary $key]} {
      dict set summary $key [list $slack $reference $figure $matched $difference $pin]
    } else {
      lassign [dict get $summary $key] worst_slack worst_reference worst_figure worst_matched worst_difference worst_pin
      set worse [expr {$check eq "setup" || $input ne "" ? "max" : "min"}]
      dict set summary $key [list [expr {min($worst_slack, $slack)}] [expr {min($worst_reference, $reference)}] \
        [expr "$worse\($worst_figure, $figure\)"] [expr "$worse\($worst_matched, $matched\)"] \
        [expr {abs($difference) > abs($worst_difference) ? $difference : $worst_difference}] \
        [expr {abs($difference) > abs($worst_difference) ? $pin : $worst_pin}]]
    }
    if {$slack < 0} {
      result 0 "$pin: wrapper misses $check by [ns [expr {-$slack}]] ns"
    }
  }
}
close $table

# per group
puts [format "%-8s %-5s %11s %12s %12s %14s %14s %10s  %s" group check "slack (ns)" "sign-off" "model fig." "sign-off fig." "largest diff." "" "port"]
foreach group $groups {
  foreach check {setup hold} {
    if {![dict exists $summary [list $group $check]]} continue
    lassign [dict get $summary [list $group $check]] slack reference figure matched difference pin
    puts [format "%-8s %-5s %11s %12s %12s %14s %14s %10s  %s" $group $check [ns $slack] [ns $reference] [ns $figure] \
      [ns $matched] [ns $difference] "" $pin]
    puts "VIEWS $corner $group $check slack [ns $slack] signoff_slack [ns $reference] model [ns $figure] signoff [ns $matched] difference [ns $difference] at $pin"
    result [expr {$slack >= 0}] "$corner $group $check: worst wrapper slack [ns $slack] ns"
    result [expr {abs($difference) <= $tolerance}] \
      "$corner $group $check: model and sign-off differ by at most [ns [expr {abs($difference)}]] ns at $pin (tolerance $tolerance)"
  }
}
if {[dict size $untimed]} {
  puts "views: untimed in the model and in sign-off: [lsort -dictionary [dict keys $untimed]]"
}

dict for {check pins} $uncompared {
  puts "views: $check not compared with sign-off at [llength $pins] ports"
}

if {$failures} {
  puts "views: $corner: $failures failures"
  exit 1
}
puts "views: $corner: all checks passed"
