# Internal power that each register and clock gate draws from its clock pin, on the activity, parasitics
# and libraries of a sign-off power run. The clock pin's share is the drop in internal power when only
# that pin's toggles are taken away.

set run $::env(POWER_RUN)
set out [open $::env(POWER_OUT) w]

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $run/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $run/parasitics/typ_1p20V_25C.spef] 1]
read_spef $run/parasitics/typ_1p20V_25C.spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
namespace eval ::so {}
source $run/activity/activity.tcl

# registers and clock gates with a clock pin
set clocked {}
foreach inst [sta::network_leaf_instances] {
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} {
    continue
  }
  set pin [$inst find_pin CLK]
  if {$pin eq "NULL"} {
    continue
  }
  lappend clocked [list $inst $pin]
}

set scene [sta::cmd_scene]
set before {}
foreach item $clocked {
  lassign $item inst pin
  lappend before [lindex [sta::instance_power $inst $scene] 0]
}

foreach item $clocked {
  sta::set_power_pin_activity [lindex $item 1] 0 0
}

puts $out "instance\tcell\tinternal_w\tclock_pin_w"
foreach item $clocked internal $before {
  lassign $item inst pin
  set without [lindex [sta::instance_power $inst $scene] 0]
  puts $out [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] $internal \
    [expr {$internal - $without}]] \t]
}
close $out
puts "clock pins: [llength $clocked] registers and clock gates"
