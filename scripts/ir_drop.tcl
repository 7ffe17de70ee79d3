source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(OTX_IR_STAGE)
load_design $stage.odb $stage.sdc

set reports $::env(OTX_REPORT_DIR)
file mkdir $reports

# feed points of each supply, from the grid step, as 1 um sources at 0.7 V
set feeds [open $::env(RESULTS_DIR)/power_sources.toml]
set sources {}
while {[gets $feeds line] >= 0} {
  if {[regexp {^(\w+) = \[(.*)\]$} $line -> net points]} {
    dict set sources $net [regexp -all -inline {[-0-9.]+, [-0-9.]+} $points]
  }
}
close $feeds

foreach net {VDD VDD_SW VSS} {
  set vsrc $reports/ir_$net.vsrc
  set file [open $vsrc w]
  foreach point [dict get $sources $net] {
    puts $file "[string map {{ } {}} $point], 1, [expr {$net eq "VSS" ? 0.0 : 0.7}]"
  }
  close $file
  analyze_power_grid -net $net -corner slow -vsrc $vsrc -voltage_file $reports/ir_${stage}_$net.csv
}
