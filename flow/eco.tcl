source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_route_before_eco.odb

set block [ord::get_db_block]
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

proc legalize {} {
  source $::env(OTX_FLOW_DIR)/domains.tcl
  detailed_placement
}

extract
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts "eco: before, setup [sta::format_time $setup 1] ps, hold [sta::format_time $hold 1] ps"
report_tns -digits 1

# a repair hook of the router's own replaces the rounds below where the make include names one
set rounds 0
if {[info exists ::env(OTX_ECO_HOOK)] && $::env(OTX_ECO_HOOK) ne ""} {
  source $::env(OTX_ECO_HOOK)
  source $::env(OTX_FLOW_DIR)/domains.tcl
  filler_placement $::env(FILL_CELLS)
  global_connect
  extract
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  puts "eco: after the hook, setup [sta::format_time $setup 1] ps, hold [sta::format_time $hold 1] ps"
  report_tns -digits 1
  set rounds $::env(OTX_ECO_ROUNDS)
}

# each round repairs on extracted wires, legalizes, and routes again the nets it touched; rounds
# stop when nothing fails or a round gains less than a picosecond
while {($setup < 0 || $hold < 0) && $rounds < $::env(OTX_ECO_ROUNDS)} {
  incr rounds

  # where every cell stood, to find what the repair touched
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getOrigin]]
  }

  remove_fillers
  global_route -start_incremental
  set_dont_use $::env(DONT_USE_CELLS)
  repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(OTX_ECO_HOLD_MARGIN) \
    -repair_tns 100 -verbose
  legalize

  # wires of every net on a new, resized or moved cell are routed again
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getMaster] {*}[$inst getOrigin]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: round $rounds, [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect

  extract
  set last_setup $setup
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  puts "eco: after round $rounds, setup [sta::format_time $setup 1] ps, hold [sta::format_time $hold 1] ps"
  report_tns -digits 1
  if {$setup < 0 && $setup - $last_setup < 1e-12} break
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
