# picture of a layout, from its DEF and the LEF views
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The supply straps and the upper signal layers cover the whole die, so only the cells, the macros and
# the lower wires are shown.
set options {}
foreach control {Nets/Power Nets/Ground Layers/Metal4 Layers/Via4 Layers/Metal5 Layers/TopVia1 Layers/TopMetal1} {
  lappend options -display_option [list $control false]
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE_PNG)
