include = "signoff/otx.limits.toml"
design = "design.json"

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
