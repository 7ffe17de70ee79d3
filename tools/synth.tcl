# usage: gatesyn tools/synth.tcl OUT_DIR SDC KEPT_MODULES FILE...
set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set kept_modules [lindex $argv 2]
set sources [lrange $argv 3 end]
file mkdir $out_dir

# slow corner, LVT ahead of SLVT, macros last
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] {
      read_liberty $lib
    }
  }
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeram_256x128.lib

# the platform's weak cells, scan and gating cells, and every flop or latch without a scan twin
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx2p67DC* ICGx4DC* ICGx5p33DC*
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*
}

# registers as written, so that equivalence and the sign-off register check pair them by name
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# lanes and the chain stages keep their borders, so that no logic moves across the power domains
# and every cell carries the path of its lane
set_keep_hierarchy {*}$kept_modules

read_rtl -top otx_top {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# port budgets count from the registers' mean clock arrival, not from the clock pin, so the clocks
# reach the registers with no latency here; else every output loses the tree's estimated depth
set_clock_latency 0 [all_clocks]

# instantiated cells: clock gates, some always enabled, and the clamps
set_dont_touch [get_cells -hierarchical *u_icg]
set_dont_touch [get_cells -hierarchical *u_clamp_*.g_bit*.u_clamp]

# enables of eight or more bits become clock gates, since the library's flip-flops have no enable
# and a hold multiplexer costs a cell a bit. The egress output register loads on m_axis_tready,
# which comes late; a gate on it would be clocked early in the tree and miss its enable check, so
# that register keeps its multiplexer.
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 8 -except {u_merge.u_egress.m_axis_* u_merge.u_egress.out_upper}

set_thread_count $::env(SYNTH_THREADS)

# the inner stages and the hints guide eqcheck and leave the netlist as it is
synthesize -stages $out_dir/hints

report_results
write_netlist -flat -paths $out_dir/otx_top.v
write_hints $out_dir/hints
report_cell_usage -flat > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 10 -format full > $out_dir/paths.rpt
report_wns > $out_dir/wns.rpt
