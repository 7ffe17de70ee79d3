source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set reports $::env(OTX_REPORT_DIR)
file mkdir $reports

# setup at the slow corner, hold at the fast one
report_worst_slack -max -digits 1 > $reports/placed_wns.rpt
report_tns -max -digits 1 >> $reports/placed_wns.rpt
report_worst_slack -min -digits 1 >> $reports/placed_wns.rpt
report_tns -min -digits 1 >> $reports/placed_wns.rpt
report_checks -corner slow -path_delay max -group_path_count 10 -fields {fanout capacitance slew} \
  -format full > $reports/placed_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -format full > $reports/placed_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_drv.rpt
check_setup -verbose > $reports/placed_check_setup.rpt

# cells and Vt share
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isPhysicalOnly] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set summary [open $reports/placed_cells.rpt w]
puts $summary "placed cells $cells"
puts $summary "SLVT cells $slvt ([format %.1f [expr {100.0 * $slvt / $cells}]] %)"
close $summary

write_def $::env(OTX_PLACED_DEF)
