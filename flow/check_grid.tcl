# every shape of both supplies joined, every cell and SRAM pin reached
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $unconnected]} {
  error "supply pins without a net: [lrange $unconnected 0 9]"
}

# floorplan as DEF, for the open tools
write_def $::env(FLOORPLAN_DIR)/jet_nwl.def
