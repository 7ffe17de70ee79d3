include = ["signoff/otx.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
# 160,000 placed instances: every tool gets twice its usual time
patience = 2

[vars]
synth = "build/synth"
flow = "build/flow/results/asap7/otx_top/base"

[files]
synth = "$synth/otx_top.v"
def = "$flow/6_final.def"
gds = "$flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "upper_off"
sdc = ["constraints/upper_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]"]
reason = "an AHB-Lite slave may ignore the burst type and protection, and tells NONSEQ from SEQ by nothing it needs: htrans[1] alone marks a transfer"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.power_good_pin", "u_control.u_ahb.request", "u_control.u_core.acknowledge", "u_control.u_core.core_ready", "u_control.u_power.power_request"]
reason = "two-flop synchronizers: pwr_sw_good as captured at its pin, the control port's request and acknowledge toggles, the core's ready level and the switch request (specification, Power sequence and Control)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.u_sync.stage1"]
reason = "the asynchronous core reset reaches only its own two-flop synchronizer (specification, Resets)"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_ahb.hold_write", "u_control.u_ahb.hold_wdata", "u_control.u_ahb.hold_index", "u_control.u_ahb.staging"]
to = ["u_control.u_core.command_write", "u_control.u_core.command_wdata", "u_control.u_core.command_index", "u_control.u_core.command_desc"]
reason = "request fields held by the slave until acknowledged; the core loads them on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_core.response_rdata", "u_control.u_core.response_error"]
to = ["u_control.u_ahb.reply_rdata", "u_control.u_ahb.reply_error"]
reason = "response fields held by the core until the next request; the slave loads them on the synchronized acknowledge toggle"
