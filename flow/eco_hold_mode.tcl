# Hold repair of the routed design in one of sign-off's modes at the fast corner, with the port budgets
# counted as sign-off counts them (one corner a session). In the view with scan_en free, the egress
# registers behind m_axis_tready read about 2 ps better than sign-off, and the stages before this one
# left them at +2.8 ps at sign-off (run 016). The slow corner is not loaded, so this repair cannot see
# setup; the final timing judges it. The wrapper of each stage (eco_hold_func.tcl,
# eco_hold_upper_off.tcl) names the mode.

# the database without the flow's written constraints, whose driving cells name the slow library
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set view $::env(OTX_ECO_VIEW)
set stage $::env(OTX_ECO_STAGE)
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(LAYER_PARASITICS_FILE)
file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_route_before_$stage.odb

proc extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_route_eco.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_route_eco.spef
  }
}

extract
set ::clock_tree_built 1
array unset ::env OTX_SCAN_EN_FREE
read_sdc -mode $view $::env(OTX_CONSTRAINTS_DIR)/$view.sdc
set_propagated_clock [all_clocks]
source $::env(OTX_FLOW_DIR)/ports_as_signoff.tcl
ports_as_signoff

set margin $::env(OTX_ECO_HOLD_SIGNOFF_MARGIN)
set hold [sta::worst_slack_cmd min]
puts "eco hold $view: before, hold [sta::format_time $hold 1] ps"
report_checks -path_delay min -format end -group_path_count 20
# each end short of the margin gets a delay cell on its short path alone: at the input pin nearest the
# end that the end's longest path does not pass. At the end's own pin, a buffer cost the egress
# registers behind m_axis_tready 23 ps of setup at the slow corner for 6 ps of hold at the fast one,
# more than they had; the router's hold repair padded the shared trunk of that port with over two
# thousand cells. A pad can leave another path of the same end the shorter one, so the pass repeats.
for {set round 1} {$round <= $::env(OTX_ECO_HOLD_ROUNDS) && $hold < $margin * 1e-12} {incr round} {
  remove_fillers
  global_route -start_incremental
  set targets {}
  foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    set endpoint [get_full_name [get_property $end endpoint]]
    set need [expr {$margin - [get_property $end slack]}]
    set longest [lindex [find_timing_paths -path_delay max -to [get_pins $endpoint]] 0]
    set long_pins [lmap pin [[$longest path] pins] {get_full_name $pin}]
    set target ""
    foreach pin [[$end path] pins] {
      set name [get_full_name $pin]
      if {![string match */* $name] || [get_property $pin direction] ne "input" || $name in $long_pins} continue
      set target $name
      break
    }
    # an end whose one path is its longest takes the pad at its own pin where its setup at this corner
    # has room for it many times over, as a register fed from an input port alone has
    if {$target eq ""} {
      set setup_slack [get_property $longest slack]
      if {$setup_slack ne "" && $setup_slack > $::env(OTX_ECO_HOLD_OWN_PIN_SETUP)} {
        set target $endpoint
        puts "eco hold $view: $endpoint has one path, setup [format %.1f $setup_slack] ps here"
      }
    }
    if {$target eq ""} {
      puts "eco hold $view: $endpoint short of hold by [format %.1f $need] ps, its short path is all on its longest"
      continue
    }
    puts "eco hold $view: $endpoint short of hold by [format %.1f $need] ps, padded at $target"
    if {![dict exists $targets $target] || [dict get $targets $target] < $need} {
      dict set targets $target $need
    }
  }
  dict for {target need} $targets {
    set cell [expr {$need < 6.0 ? "BUFx2_ASAP7_75t_L" : "HB1xp67_ASAP7_75t_L"}]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $target] -buffer_name mode_hold -net_name mode_hold
    puts "eco hold $view: $cell at $target"
  }
  set padded [dict size $targets]
  source $::env(OTX_FLOW_DIR)/domains.tcl
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  extract
  set hold [sta::worst_slack_cmd min]
  puts "eco hold $view: round $round, $padded pins padded, hold [sta::format_time $hold 1] ps"
  report_checks -path_delay min -format end -group_path_count 20
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
