source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set block [ord::get_db_block]
set reports $::env(OTX_REPORT_DIR)
file mkdir $reports
set results {}

# the functional constraints must match the design; the log shows what the reader refused
puts "final checks: reading constraints"
set ::clock_tree_built 1
read_sdc $::env(OTX_SDC)
puts "final checks: constraints read"
set_propagated_clock [all_clocks]

# parasitics from extraction, read once for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# timing in the functional mode
with_output_to_variable setup_text { check_setup -verbose }
# an input that nothing reads shows as an unconstrained endpoint; those are counted apart
set unconstrained 0
set unread 0
foreach line [split $setup_text "\n"] {
  if {![regexp {^\s+(\S+)} $line -> name]} continue
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL" &&
      ![llength [[$bterm getNet] getITerms]]} {
    incr unread
    puts "final checks: $name is read by nothing"
  } else {
    incr unconstrained
  }
}
dict set results unread_inputs $unread
set file [open $reports/final_check_setup.rpt w]
puts $file $setup_text
close $file
dict set results unconstrained $unconstrained
# the figures that the setup and hold items judge come from scripts/final_timing.tcl, a view a session;
# those of this session's view (scan_en free, both corners) are kept for the record
dict set results free_view_setup_wns_ps [sta::format_time [sta::worst_slack_cmd max] 1]
dict set results free_view_setup_tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 1]
dict set results free_view_hold_wns_ps [sta::format_time [sta::worst_slack_cmd min] 1]
dict set results free_view_hold_tns_ps [sta::format_time [sta::total_negative_slack_cmd min] 1]
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {fanout capacitance slew} > $reports/final_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/final_hold.rpt
report_clock_skew -digits 1 > $reports/final_skew.rpt

# macros: placed, fixed, inside the core and on the placement grid
set core [$block getCoreArea]
set illegal 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} ||
      [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
      [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    puts "final checks: macro [$inst getName] is not placed legally"
    incr illegal
  }
}
dict set results macros_illegal $illegal

# supplies: every supply pin on a net, and every supply net a whole grid
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 20} {
        puts "final checks: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
      }
    }
  }
}
foreach name {VDD VDD_SW VSS} {
  if {[catch {check_power_grid -net $name} message]} {
    puts "final checks: $name: $message"
    incr unconnected
  }
}
dict set results supply_unconnected $unconnected

# signal nets with two or more pins and no wires
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 20} {
      puts "final checks: [$net getName] is not routed"
    }
  }
}
dict set results unrouted $unrouted

# the router's own violation report
set violations 0
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $drc_report]} {
  utl::error FLW 770 "no router violation report $drc_report"
}
set file [open $drc_report]
while {[gets $file line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $file
dict set results router_drc $violations

set file [open $reports/final_checks.json w]
puts $file "\{"
set lines {}
dict for {key value} $results {
  lappend lines "  \"$key\": $value"
}
puts $file [join $lines ",\n"]
puts $file "\}"
close $file
puts "final checks: $results"
