# usage: gatesyn tools/unit_timing.tcl TOP OUTDIR FILE...
# synthesizes one unit at the slow corner and reports its worst paths against the core clock
set top [lindex $argv 0]
set out_dir [lindex $argv 1]
set sources [lrange $argv 2 end]
file mkdir $out_dir

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*] {
      if {![string match *FAKE* $lib]} {
        read_liberty $lib
      }
    }
  }
}
foreach macro {fakeram7_64x256 fakeram_256x128} {
  read_liberty $lib_dir/$macro.lib
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

read_rtl -top $top {*}$sources
set_thread_count 2

create_clock -name clk -period 680 [get_ports clk]
set_clock_uncertainty 20 [get_clocks clk]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]
set_load 2 [all_outputs]

synthesize -goal speed
report_results
report_checks -path_count 5 -format full > $out_dir/paths.rpt
report_wns > $out_dir/wns.rpt
report_cell_usage > $out_dir/cells.rpt
write_verilog $out_dir/$top.v
