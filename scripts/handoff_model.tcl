# one corner a session: with several loaded, the fast model takes the slow corner's delays
read_db $::env(OTX_DB)
foreach lib $::env(OTX_LIBS) {
  read_liberty $lib
}
read_spef $::env(OTX_SPEF)

# the constraints leave out set_driving_cell, which would count the clock port's driver into every arc
set ::clock_tree_built 1
read_sdc $::env(OTX_SDC)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name $::env(OTX_LIBRARY) -cell_name otx_top $::env(OTX_MODEL)
