source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

proc legalize {} {
  source $::env(OTX_FLOW_DIR)/domains.tcl
  detailed_placement
}

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# repair on global-route parasitics; cells that repair adds join their domain before legalization
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin $::env(OTX_GRT_SLEW_MARGIN) -case_ports -verbose
source $::env(OTX_FLOW_DIR)/long_nets.tcl
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
check_placement -verbose

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
