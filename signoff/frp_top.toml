include = "signoff/frp_top.limits.toml"
design = "designs/frp_top.json"

[files]
synth = "build/top/synth/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/frp_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frp_top_shift.sdc"]

[[macro]]
name = "frp_port"
lef = "build/top/frp_port.lef"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after the first global placement"
