# repair of the routed design by laypnr's own command, in place of the flow's rounds; it routes and
# extracts after each round, undoes rounds that lose, and moves the clocks of late registers
remove_fillers
repair_routed_timing -rounds $::env(OTX_ECO_ROUNDS) -more_rounds -all_gains \
  -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(OTX_ECO_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt]
