source $::env(FLOW_DIR)/netlist_walk.tcl
set block [ord::get_db_block]

# SRAM inputs by kind; the functional masks are tied high in the wrappers and have no path
proc sram_pin_kind {pin} {
  switch -regexp -- $pin {
    {_BIST_} { return BIST }
    {_DIN} { return data }
    {_BM} { return mask }
    {_ADDR} { return address }
    default { return enable }
  }
}

set pins {}
set kinds [dict create]
foreach inst [$block getInsts] {
  if {[cell_kind [$inst getMaster]] ne "macro"} {
    continue
  }
  foreach iterm [data_iterms $inst] {
    set pin [[$iterm getMTerm] getName]
    if {[string match *_DLY $pin]} {
      continue
    }
    set name [$inst getName]/$pin
    lappend pins $name
    dict set kinds $name [list [$inst getName] [sram_pin_kind $pin]]
  }
}

# early paths at the slow corner, where the SRAM hold times bind
report_checks -corner slow -path_delay min -to [get_pins $pins] -group_path_count 100000 -endpoint_path_count 1 \
  -format end -digits 3 > $out/sram_hold.rpt

# the worst line of each pin, rising or falling
set slack_of [dict create]
set file [open $out/sram_hold.rpt]
while {[gets $file line] >= 0} {
  if {[regexp {^(\S+) \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> pin required actual slack] && [dict exists $kinds $pin]} {
    if {![dict exists $slack_of $pin] || $slack < [dict get $slack_of $pin]} {
      dict set slack_of $pin $slack
    }
  }
}
close $file
set worst [dict create]
dict for {pin slack} $slack_of {
  dict lappend worst [dict get $kinds $pin] $slack
}

set summary [open $out/sram_hold_summary.rpt w]
puts $summary "Hold into the SRAM inputs at the slow corner, after $stage\n"
puts $summary [format "%-16s %-8s %6s %6s %9s %10s" SRAM inputs pins timed failing "worst (ns)"]
set total_failing 0
foreach key [lsort [dict keys [dict create {*}[concat {*}[lmap {pin key} $kinds {list $key 1}]]]]] {
  set count [llength [lmap {pin value} $kinds {expr {$value eq $key ? 1 : [continue]}}]]
  if {[dict exists $worst $key]} {
    set slacks [dict get $worst $key]
    set failing [llength [lmap slack $slacks {expr {$slack < 0 ? 1 : [continue]}}]]
    incr total_failing $failing
    puts $summary [format "%-16s %-8s %6d %6d %9d %10.3f" {*}$key $count [llength $slacks] $failing [tcl::mathfunc::min {*}$slacks]]
  } else {
    puts $summary [format "%-16s %-8s %6d %6d %9s %10s" {*}$key $count 0 - -]
  }
}
puts $summary "\n$total_failing inputs fail hold at the slow corner"
close $summary
