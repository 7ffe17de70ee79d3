rtl/otx_pkg.sv
rtl/otx_sync2.sv
rtl/otx_ahb_slave.sv
rtl/otx_control_core.sv
rtl/otx_power_fsm.sv
rtl/otx_control.sv
