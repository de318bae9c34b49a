# pin places from the floorplan's pin script, for the steps that run before the pins are placed
proc floorplan_pin_places {} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set places [dict create]
  set stream [open $::env(FLOORPLAN_DIR)/pins.tcl]
  foreach line [split [read $stream] \n] {
    if {[regexp {^place_pin -pin_name \{([^\}]+)\} -layer \S+ -location \{(\S+) (\S+)\}} $line -> name x y]} {
      dict set places $name [list [expr {round($x * $units)}] [expr {round($y * $units)}]]
    }
  }
  close $stream
  if {![dict size $places]} {
    error "no pin places in $::env(FLOORPLAN_DIR)/pins.tcl"
  }
  return $places
}
