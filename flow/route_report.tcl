set out $::env(ROUTE_REPORT_DIR)
file mkdir $out
write_def $out/jet_nwl.def
