# Hand-off views of the final layout. One session serves one corner, since with two corners loaded
# the fast timing model takes the slow clock-to-output delays.
set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_DIR)

foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_def $::env(VIEWS_DEF)

# The constraints without their driving cells, since the chip's own drivers take their place at the pins.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Each corner reads the parasitics that the ECO stage extracted for it as sign-off does, with the
# capacitance scaled for the corner. A model from the nominal extraction differed from sign-off by up to
# 0.18 ns at the ports (run V1).
read_spef $::env(VIEWS_SPEF)

# The model holds the clock tree's insertion delay in its arcs, not a source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name jet_nwl_$corner $out/jet_nwl_$corner.lib

if {$::env(VIEWS_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
}
