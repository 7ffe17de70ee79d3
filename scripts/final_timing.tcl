# timing of the routed design in one view, in a session of its own: sign-off's modes (func, upper_off)
# with scan_en at 0, one corner at a time as sign-off times them, so that the port budgets take the same
# reference register; and the view with scan_en free at both corners, for hold only (shift's hold is real
# at any frequency). Writes OTX_REPORT_DIR/final_timing_VIEW_CORNERS.json and .rpt.
# the design without the flow's written constraints, which name the slow corner's library in their
# driving cells and so can't be read with the fast corner alone
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
set view $::env(OTX_TIMING_VIEW)
set corners $::env(CORNERS)
set tag "${view}_[join $corners _]"
set reports $::env(OTX_REPORT_DIR)

# parasitics first: the port budgets' reference register is chosen when the constraints are read, from
# the clock arrivals at that moment, as sign-off chooses it after reading its parasitics
foreach corner $corners {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
if {$view eq "free"} {
  set ::env(OTX_SCAN_EN_FREE) 1
  read_sdc -mode free $::env(OTX_CONSTRAINTS_DIR)/func.sdc
} else {
  array unset ::env OTX_SCAN_EN_FREE
  read_sdc -mode $view $::env(OTX_CONSTRAINTS_DIR)/$view.sdc
}
set_propagated_clock [all_clocks]
# in sign-off's modes, one corner a session, the port budgets count as sign-off's timer counts them
if {$view ne "free"} {
  source $::env(OTX_FLOW_DIR)/ports_as_signoff.tcl
  ports_as_signoff
}

proc count_failing {side} {
  llength [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
}

set results [dict create view "\"$view\"" corners "\"$corners\""]
foreach {side name} {max setup min hold} {
  dict set results ${name}_wns_ps [sta::format_time [sta::worst_slack_cmd $side] 2]
  dict set results ${name}_tns_ps [sta::format_time [sta::total_negative_slack_cmd $side] 2]
  dict set results ${name}_failing [count_failing $side]
}
# the free view is for hold only: its setup figures include the scan outputs with scan_en free, which
# no sign-off mode times, and are kept for the record under other names
if {$view eq "free"} {
  foreach key {wns_ps tns_ps failing} {
    dict set results free_setup_$key [dict get $results setup_$key]
    dict unset results setup_$key
  }
}

set file [open $reports/final_timing_$tag.rpt w]
puts $file "view $view, corners $corners"
close $file
foreach corner $corners {
  report_checks -path_delay max -scene $corner -format end -group_path_count 20 -digits 2 >> $reports/final_timing_$tag.rpt
  report_checks -path_delay min -scene $corner -format end -group_path_count 20 -digits 2 >> $reports/final_timing_$tag.rpt
  report_checks -path_delay max -scene $corner -group_path_count 5 -digits 2 -format full_clock_expanded \
    -fields {fanout capacitance slew} >> $reports/final_timing_$tag.rpt
}

# endpoints within 50 ps of setup, for the comparison with sign-off's tables (scripts/correlate_slack.py)
if {$view ne "free"} {
  foreach corner $corners {
    set file [open $reports/final_timing_${view}_$corner.endpoints.tsv w]
    foreach path [find_timing_paths -path_delay max -scene $corner -group_path_count 5000 \
                    -endpoint_path_count 1 -slack_max 50] {
      puts $file [format "%s\t%.2f\t%s" [get_full_name [get_property $path endpoint]] \
                    [get_property $path slack] [get_full_name [get_property $path startpoint]]]
    }
    close $file
  }
}

# each SRAM's two sides in the functional modes: the worst setup slack into its pins and from its clock
if {$view ne "free"} {
  set lines {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set label [string map {\\ ""} $name]
    # path slacks come in the constraints' unit (ps); 1000 stands for no path
    set in [format %.2f [tcl::mathfunc::min 1000 {*}[lmap path [find_timing_paths -path_delay max \
      -to [get_pins $name/*] -group_path_count 1 -endpoint_path_count 1] { get_property $path slack }]]]
    set out [format %.2f [tcl::mathfunc::min 1000 {*}[lmap path [find_timing_paths -path_delay max \
      -from [get_pins $name/clk] -group_path_count 1 -endpoint_path_count 1] { get_property $path slack }]]]
    lappend lines "    \"$label\": \[$in, $out\]"
  }
  dict set results sram_in_out_ps "\{\n[join $lines ",\n"]\n  \}"
}

set file [open $reports/final_timing_$tag.json w]
puts $file "\{"
set lines {}
dict for {key value} $results {
  lappend lines "  \"$key\": $value"
}
puts $file [join $lines ",\n"]
puts $file "\}"
close $file
puts "final timing $tag: $results"
