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

# cells that are new, resized or moved since a snapshot have every net on them routed again
proc snapshot {} {
  set where {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set where [$inst getName] [list [$inst getMaster] {*}[$inst getOrigin]]
  }
  return $where
}

proc unroute_changed {before} {
  set touched {}
  foreach inst [[ord::get_db_block] getInsts] {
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
  return [dict size $touched]
}

# port registers at the mean arrival once more, now on extracted wires: the placement estimate
# after the tree left the egress output register 41 ps early on the routed design (run 011); each
# round adds at most one delay buffer to a register's clock, so a few rounds are allowed
set ::port_clock_refresh extract
set ::port_clock_tolerance $::env(OTX_PORT_CLOCK_TOLERANCE)
set ::port_clock_rounds 1
for {set pass 1} {$pass <= 3} {incr pass} {
  set before [snapshot]
  remove_fillers
  global_route -start_incremental
  source $::env(OTX_FLOW_DIR)/port_clocks.tcl
  legalize
  set nets [unroute_changed $before]
  global_route -end_incremental
  if {$nets} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  puts "eco: port clocks pass $pass, $nets nets routed again"
  if {!$nets} break
}
extract
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts "eco: after the port clocks, setup [sta::format_time $setup 1] ps, hold [sta::format_time $hold 1] ps"

# hold buffers on the trunk of an input port, between the pin and the rest of its logic, delay every
# path from that port. Where those paths miss setup, the buffers come out, and the rounds below pad
# hold at the loads that need it, which the repair only does where setup has room. On run 012 one
# such buffer (hold33777, 17.9 ps at SS) sat ahead of the 300 loads of m_axis_tready, whose worst
# path missed setup by 15.0 ps at sign-off while its own hold slack was 36.6 ps at FF; the loads
# that bound hold were others, with 7.9 ps.
proc trunk_hold_buffers {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [regexp {^(clk|hclk|scan_en|scan_mode|rst_n|hresetn)$} [$bterm getName]]} continue
    set net [$bterm getNet]
    while {$net ne "NULL"} {
      set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
      if {[llength $loads] != 1} break
      set inst [[lindex $loads 0] getInst]
      if {![string match hold* [$inst getName]] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
      set out [lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
      set pin [get_pins [$inst getName]/[[$out getMTerm] getName]]
      if {[get_property $pin slack_max] >= 0} break
      lappend found [list [$inst getName] [$bterm getName] [$net getName] [[$out getNet] getName]]
      set net [$out getNet]
    }
  }
  return $found
}
set trunk [trunk_hold_buffers]
if {[llength $trunk]} {
  set before [snapshot]
  remove_fillers
  global_route -start_incremental
  set nets {}
  foreach item $trunk {
    lassign $item name port in_net out_net
    puts "eco: trunk hold buffer $name on $port taken out"
    lappend nets $in_net $out_net
  }
  remove_buffers {*}[lmap item $trunk { lindex $item 0 }]
  foreach name [lsort -unique $nets] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  legalize
  set changed [unroute_changed $before]
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  extract
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  puts "eco: [llength $trunk] trunk hold buffers out, setup [sta::format_time $setup 1] ps, hold [sta::format_time $hold 1] ps"

  # the loads whose hold the trunk buffer kept get a delay cell at their own pin, the smallest that
  # restores the margin, so that the rounds below have no hold to repair on the trunk's branches
  set margin $::env(OTX_ECO_HOLD_MARGIN)
  set before [snapshot]
  remove_fillers
  global_route -start_incremental
  set padded 0
  foreach item $trunk {
    set port [lindex $item 1]
    foreach path [find_timing_paths -from [get_ports $port] -path_delay min -group_path_count 1000 \
                    -endpoint_path_count 1 -slack_max $margin] {
      set pin [get_property $path endpoint]
      set need [expr {$margin - [get_property $path slack]}]
      set cell [expr {$need < 6.0 ? "BUFx2_ASAP7_75t_L" : "HB1xp67_ASAP7_75t_L"}]
      insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name trunk_hold -net_name trunk_hold
      puts "eco: [get_full_name $pin] short of hold by [format %.1f $need] ps, $cell at its pin"
      incr padded
    }
  }
  legalize
  set changed [unroute_changed $before]
  global_route -end_incremental
  if {$changed} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  extract
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  puts "eco: $padded loads padded for hold, setup [sta::format_time $setup 1] ps, hold [sta::format_time $hold 1] ps"
  if {$setup < 0 || $hold < 0} {
    set rounds [expr {min($rounds, $::env(OTX_ECO_ROUNDS) - 2)}]
  }
}
# delay cells that hold repair left on paths short of setup, where the routed design no longer needs
# their hold, come out (flow/hold_surplus.tcl); a hold repair after the setup stages pads what falls short
source $::env(OTX_FLOW_DIR)/hold_surplus.tcl
set surplus [hold_surplus_cells $::env(OTX_ECO_SURPLUS_SETUP) $::env(OTX_ECO_HOLD_MARGIN)]
if {[llength $surplus]} {
  set before [snapshot]
  remove_fillers
  global_route -start_incremental
  set nets {}
  foreach item $surplus {
    lassign $item name delay slack
    set inst [[ord::get_db_block] findInst $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend nets [[$iterm getNet] getName]
      }
    }
    puts [format "eco: surplus hold cell %s (%s), %.1f ps at the slow corner, hold slack %.1f ps" \
            $name [[$inst getMaster] getName] $delay $slack]
  }
  set names [lmap item $surplus { lindex $item 0 }]
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  foreach name [lsort -unique $nets] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  legalize
  set changed [unroute_changed $before]
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  extract
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  puts "eco: [llength $surplus] surplus hold cells out, setup [sta::format_time $setup 1] ps, hold [sta::format_time $hold 1] ps"
}

if {$setup < 0 || $hold < 0} {
  set rounds [expr {min($rounds, $::env(OTX_ECO_ROUNDS) - 2)}]
}

# each round repairs on extracted wires, legalizes, and routes again the nets it touched; rounds
# stop when nothing fails or a round gains less than a picosecond
while {($setup < 0 || $hold < 0) && $rounds < $::env(OTX_ECO_ROUNDS)} {
  incr rounds

  set before [snapshot]

  remove_fillers
  global_route -start_incremental
  set_dont_use $::env(DONT_USE_CELLS)
  repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(OTX_ECO_HOLD_MARGIN) \
    -repair_tns 100 -verbose
  legalize

  set nets [unroute_changed $before]
  puts "eco: round $rounds, $nets nets routed again"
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
