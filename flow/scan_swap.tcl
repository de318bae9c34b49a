# Every flip-flop is replaced by its scan twin here, before the power grid is built, because the stock
# scan insertion crashes on this kit once the grid exists. The twins have more pins, so each one is a new
# instance of the same name. The chains are stitched after the first placement.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en
}

set twins [dict create]
foreach pair $::env(SCAN_TWINS) {
  lassign [split $pair :] plain scan
  dict set twins $plain [$db findMaster $scan]
}

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $twins $master]} {
    continue
  }
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [dict get $twins $master] $name]
  foreach {pin net} $pins {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_en
  incr swapped
}

set left {}
foreach cell [all_registers -cells] {
  set master [get_property $cell ref_name]
  if {[string match sg13g2_* $master] && ![string match sg13g2_sdf* $master]} {
    lappend left "[get_full_name $cell] ($master)"
  }
}
if {[llength $left]} {
  error "flip-flops without a scan twin: [lrange $left 0 9]"
}
puts "scan: $swapped flip-flops swapped to scan flip-flops"

# The exceptions named pins of the flip-flops that were just replaced, so the
# constraints are read again onto the scan flip-flops.
read_sdc $::env(FUNC_SDC_FILE)
