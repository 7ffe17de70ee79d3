set_cmd_units -time ps -capacitance fF

# both clock pins at 200 MHz in test mode, shift and capture
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name hclk -period 5000 [get_ports hclk]
set_clock_uncertainty -setup 35 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# test mode on; scan_en is timed below, from its pin to every scan flip-flop's SE pin and to the
# power state machine's hold multiplexers
set_case_analysis 1 [get_ports scan_mode]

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

set shift_period [get_property [get_clocks clk] period]
set core_arrival [at_mean_arrival clk]
set fabric_arrival [at_mean_arrival hclk]

# every port at half the period of its clock; the last scan chain is the fabric one
set fabric_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set fabric_scan_in [get_ports "scan_in\[$fabric_chain\]"]
set fabric_scan_out [get_ports "scan_out\[$fabric_chain\]"]
set core_inputs [concat \
  [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tuser[*] s_axis_tvalid m_axis_tready}] \
  [get_ports scan_mode] \
  [delete_from_list [get_ports {scan_in[*]}] $fabric_scan_in]]
set core_outputs [concat \
  [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tuser[*] m_axis_tvalid}] \
  [delete_from_list [get_ports {scan_out[*]}] $fabric_scan_out]]
set fabric_inputs [concat \
  [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready pwr_sw_good}] \
  $fabric_scan_in]
set fabric_outputs [concat [get_ports {hreadyout hrdata[*] hresp pwr_sw_req}] $fabric_scan_out]
set_input_delay {*}$core_arrival -max [expr {0.5 * $shift_period}] $core_inputs
set_input_delay {*}$core_arrival -min 0 $core_inputs
set_output_delay {*}$core_arrival -max [expr {0.5 * $shift_period}] $core_outputs
set_output_delay {*}$core_arrival -min 0 $core_outputs
set_input_delay {*}$fabric_arrival -max [expr {0.5 * $shift_period}] $fabric_inputs
set_input_delay {*}$fabric_arrival -min 0 $fabric_inputs
set_output_delay {*}$fabric_arrival -max [expr {0.5 * $shift_period}] $fabric_outputs
set_output_delay {*}$fabric_arrival -min 0 $fabric_outputs

# scan_en reaches the registers of both clocks, so its paths from the one clock to the other are
# crossings. It is bounded like them and like rst_n, in place of a port budget: one core period from
# the clock's edge at its pin to each SE pin of either clock, and no hold check. The chip changes it
# at least that long before a shift edge, and never within a clock edge's hold window (integration
# notes, Scan)
set_input_delay 0 -clock clk [get_ports scan_en]
set_max_delay 680 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# rst_n is asynchronous and enters through its own synchronizer; it keeps the functional bound of
# one core period and has no hold check. Its input delay only gives the timer a start point.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay 680 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# clk and hclk come from separate pins and stay asynchronous in the design; the crossings keep
# the functional bound of one core period and have no hold check
set_max_delay 680 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 680 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
