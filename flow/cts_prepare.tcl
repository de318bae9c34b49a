# The SRAM clock pins are taken off clk before the tree is built, so that the tree balances the
# registers alone. flow/cts.tcl hangs each SRAM on a shallower branch afterwards, ahead of its registers.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

set ::sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend ::sram_clock_pins [$inst getName] [[$iterm getMTerm] getName]
    $iterm disconnect
  }
}

set macros [lsearch -all -inline [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : ""}}] ?*]
foreach name $macros {
  if {[lsearch -exact $::sram_clock_pins $name] < 0} {
    error "cts: $name has no clock pin on clk"
  }
}
puts "cts: [expr {[llength $::sram_clock_pins] / 2}] SRAM clock pins of [llength $macros] SRAMs taken off clk"
