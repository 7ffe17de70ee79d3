# ECO stage: setup in the functional mode at the slow corner (flow/eco_setup.tcl)
set ::env(OTX_ECO_VIEW) func
set ::env(OTX_ECO_STAGE) 5_5_eco_func
set ::env(CORNERS) slow
source $::env(OTX_FLOW_DIR)/eco_setup.tcl
