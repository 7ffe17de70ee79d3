# ECO stage: hold, last, in the view with scan_en free at both corners, which times shift's paths
# too (their hold is real at any frequency); it pads only where a check falls short, at the load,
# and only where setup has room
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_route_before_5_7_eco_hold.odb
set ::clock_tree_built 1
read_sdc $::env(OTX_SDC)
set_propagated_clock [all_clocks]

proc extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_route_eco.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_route_eco.spef
  }
}

extract
set margin $::env(OTX_ECO_HOLD_MARGIN)
set hold [sta::worst_slack_cmd min]
puts "eco hold: before, hold [sta::format_time $hold 1] ps"
report_checks -path_delay min -format end -group_path_count 20
for {set round 1} {$round <= 3 && $hold < 0} {incr round} {
  remove_fillers
  global_route -start_incremental
  set_dont_use $::env(DONT_USE_CELLS)
  repair_timing -hold -hold_margin $margin -verbose
  source $::env(OTX_FLOW_DIR)/domains.tcl
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  extract
  set hold [sta::worst_slack_cmd min]
  puts "eco hold: after round $round, hold [sta::format_time $hold 1] ps"
}
report_checks -path_delay min -format end -group_path_count 20
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
