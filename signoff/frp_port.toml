include = "signoff/frp_port.limits.toml"
design = "designs/frp_port.json"

[files]
synth = "build/port/synth/synth.v"
def = "build/port/final.def"
gds = "build/port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/frp_port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frp_port_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after the first global placement"
