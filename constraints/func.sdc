set_cmd_units -time ps -capacitance fF

# core clock
create_clock -name clk -period 680 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# fabric clock, asynchronous to clk
create_clock -name hclk -period 1250 [get_ports hclk]
set_clock_uncertainty -setup 35 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# functional operation: scan shift and test mode are off. The layout leaves scan_en free, so that
# the shift paths get hold repair, and times it below.
set_case_analysis 0 [get_ports scan_mode]
if {![info exists ::env(OTX_SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

source /opt/signoff/sdc.tcl

# neighbouring block on the same die
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAMs have a typical view only, so they carry twice the derate
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

set core_period [get_property [get_clocks clk] period]
set fabric_period [get_property [get_clocks hclk] period]
set core_arrival [at_mean_arrival clk]
set fabric_arrival [at_mean_arrival hclk]

# ingress, west edge
set ingress_inputs [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tuser[*] s_axis_tvalid}]
set_input_delay {*}$core_arrival -max [expr {0.45 * $core_period}] $ingress_inputs
set_input_delay {*}$core_arrival -min 0 $ingress_inputs
set_output_delay {*}$core_arrival -max [expr {0.45 * $core_period}] [get_ports s_axis_tready]
set_output_delay {*}$core_arrival -min 0 [get_ports s_axis_tready]

# egress, east edge
set egress_outputs [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tuser[*] m_axis_tvalid}]
set_input_delay {*}$core_arrival -max [expr {0.65 * $core_period}] [get_ports m_axis_tready]
set_input_delay {*}$core_arrival -min 0 [get_ports m_axis_tready]
set_output_delay {*}$core_arrival -max [expr {0.65 * $core_period}] $egress_outputs
set_output_delay {*}$core_arrival -min 0 $egress_outputs

# control port and power control, south edge
set fabric_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready pwr_sw_good}]
set fabric_outputs [get_ports {hreadyout hrdata[*] hresp pwr_sw_req}]
set_input_delay {*}$fabric_arrival -max [expr {0.5 * $fabric_period}] $fabric_inputs
set_input_delay {*}$fabric_arrival -min 0 $fabric_inputs
set_output_delay {*}$fabric_arrival -max [expr {0.5 * $fabric_period}] $fabric_outputs
set_output_delay {*}$fabric_arrival -min 0 $fabric_outputs

# test pins, against the clock of their chain; the last chain is the fabric one
set fabric_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set fabric_scan_in [get_ports "scan_in\[$fabric_chain\]"]
set fabric_scan_out [get_ports "scan_out\[$fabric_chain\]"]
set core_scan_in [delete_from_list [get_ports {scan_in[*]}] $fabric_scan_in]
set core_scan_out [delete_from_list [get_ports {scan_out[*]}] $fabric_scan_out]
set_input_delay {*}$core_arrival -max [expr {0.5 * $core_period}] [concat $core_scan_in [get_ports {scan_en scan_mode}]]
set_input_delay {*}$core_arrival -min 0 [concat $core_scan_in [get_ports {scan_en scan_mode}]]
set_input_delay {*}$fabric_arrival -max [expr {0.5 * $fabric_period}] $fabric_scan_in
set_input_delay {*}$fabric_arrival -min 0 $fabric_scan_in
set_output_delay {*}$core_arrival -max [expr {0.5 * $core_period}] $core_scan_out
set_output_delay {*}$core_arrival -min 0 $core_scan_out
set_output_delay {*}$fabric_arrival -max [expr {0.5 * $fabric_period}] $fabric_scan_out
set_output_delay {*}$fabric_arrival -min 0 $fabric_scan_out

# scan_en in the layout: before the clock tree stage its setup is left out, so that placement and
# its repair do not spend on the network that the stage replaces by a tree of its own
# (flow/scan_enable_tree.tcl; timed there, they strung 1,369 buffers on it and left the routed
# layout 57 ps further from setup). From the clock tree stage on, the layout times it as shift.sdc
# does: within one core period from the clock's edge at its pin to each SE pin, with no hold check.
if {[info exists ::env(OTX_SCAN_EN_FREE)]} {
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_input_delay 0 -clock clk [get_ports scan_en]
    set_max_delay [expr {$core_period}] -ignore_clock_latency -from [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en]
  } else {
    set_false_path -setup -from [get_ports scan_en]
  }
}

# rst_n is asynchronous and enters through its own synchronizer, so it is bounded to one core period
# and has no hold check; its input delay only gives the timer a start point
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay [expr {$core_period}] -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# clk and hclk are asynchronous; the handshake crossings hold their fields until acknowledged,
# so each crossing is bounded to one core period and has no hold check
set_max_delay [expr {$core_period}] -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay [expr {$core_period}] -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
