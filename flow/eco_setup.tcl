# setup repair of the routed design in one of sign-off's modes, with scan_en held at 0 as sign-off
# holds it, at the slow corner alone, and with the port budgets counted as sign-off's timer counts them
# (flow/ports_as_signoff.tcl). In the view with scan_en free at both corners, the repair had stopped on
# scan outputs that sign-off passes, and left the misses that sign-off reports (run 014). The wrapper of
# each stage (eco_func.tcl, eco_upper_off.tcl) names the mode and the corner before this runs.
source $::env(SCRIPTS_DIR)/load.tcl
set view $::env(OTX_ECO_VIEW)
set stage $::env(OTX_ECO_STAGE)
load_design 5_route.odb 5_route.sdc
file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_route_before_$stage.odb

proc extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_route_eco.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_route_eco.spef
  }
}

# parasitics first: the port budgets' reference register is chosen when the constraints are read, from
# the clock arrivals at that moment, as sign-off chooses it after reading its parasitics; read before
# them, the choice fell on a register 13 ps from the mean in upper_off (runs/015-eco-in-signoff-modes.rst)
extract
set ::clock_tree_built 1
array unset ::env OTX_SCAN_EN_FREE
read_sdc -mode $view $::env(OTX_CONSTRAINTS_DIR)/$view.sdc
set_propagated_clock [all_clocks]
source $::env(OTX_FLOW_DIR)/ports_as_signoff.tcl
ports_as_signoff

proc report_view {label} {
  set setup [sta::worst_slack_cmd max]
  puts "eco $::env(OTX_ECO_VIEW): $label, setup [sta::format_time $setup 1] ps"
  report_tns -digits 1
  report_checks -path_delay max -format end -group_path_count 20
  return $setup
}

set margin $::env(OTX_ECO_SETUP_MARGIN)
set setup [report_view before]
if {$setup < $margin * 1e-12} {
  if {[info exists ::env(OTX_ECO_SETUP_HOOK)] && $::env(OTX_ECO_SETUP_HOOK) ne ""} {
    source $::env(OTX_ECO_SETUP_HOOK)
  } else {
    # rounds of the flow's own repair where no hook is named
    source $::env(OTX_FLOW_DIR)/domains.tcl
    for {set round 1} {$round <= $::env(OTX_ECO_ROUNDS)} {incr round} {
      remove_fillers
      global_route -start_incremental
      set_dont_use $::env(DONT_USE_CELLS)
      repair_timing -setup -setup_margin $margin -repair_tns 100
      detailed_placement
      global_route -end_incremental
      detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
      extract
      set last $setup
      set setup [sta::worst_slack_cmd max]
      if {$setup >= $margin * 1e-12 || $setup - $last < 1e-12} break
    }
  }
  source $::env(OTX_FLOW_DIR)/domains.tcl
  filler_placement $::env(FILL_CELLS)
  global_connect
  extract
  report_view after
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
