-f tests/unit/control/rtl.f
rtl/otx_reset_sync.sv
tests/unit/control/tb_otx_control.sv
