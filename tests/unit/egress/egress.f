rtl/otx_pkg.sv
rtl/otx_sync2.sv
rtl/otx_reset_sync.sv
rtl/otx_clamp.sv
rtl/otx_clock_gate.sv
rtl/otx_chain_stage.sv
rtl/otx_fifo.sv
rtl/otx_fifo_gated.sv
rtl/otx_dispatch.sv
rtl/otx_merge_egress.sv
rtl/otx_merge.sv
rtl/otx_top.sv
sim/models/asap7_cells.v
tests/unit/egress/lane_model.sv
tests/unit/egress/control_model.sv
tests/unit/egress/tb_egress.sv
