# VDD_SW off: the clamp register holds every clamp set (clamp_open 0, clamp_hold 1), so nothing from
# the region reaches always-on logic. The flops in use have only QN, which carries the stored value inverted.
set_case_analysis 1 [get_pins {u_control.u_power.clamp_open$*/QN}]

# clamp_hold has a flop only while some clamp holds a 1; synthesis removes it when nothing reads it
set hold_register [get_pins -quiet {u_control.u_power.clamp_hold$*/QN}]
if {[llength $hold_register]} {
  set_case_analysis 0 $hold_register
}

# the region's clock stays stopped while VDD_SW is off
set_case_analysis 0 [get_pins u_region_clock_gate.u_icg/ENA]

source [file join [file dirname [info script]] func.sdc]
