# ECO stage: setup with the upper lanes off, at the slow corner (flow/eco_setup.tcl)
set ::env(OTX_ECO_VIEW) upper_off
set ::env(OTX_ECO_STAGE) 5_6_eco_upper_off
set ::env(CORNERS) slow
source $::env(OTX_FLOW_DIR)/eco_setup.tcl
