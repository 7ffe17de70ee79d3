# setup repair of the routed design in one mode, by laypnr's own command; no hold repair here: the
# hold stage after the modes pads what the view with scan_en free finds short. Area is priced low
# (-area_per_period 20): with the default price the repair stopped 1.5 ps short of its margin on the
# m_axis_tready paths, saying that further steps cost more area than their gain was worth (run 015)
set_opt_config -area_per_period 20
remove_fillers
repair_routed_timing -rounds $::env(OTX_ECO_ROUNDS) -more_rounds -all_gains -skip_hold \
  -setup_margin [expr {$::env(OTX_ECO_SETUP_MARGIN)}] \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt]
