include = "signoff/frp_top.limits.toml"
design = "designs/frp_top.json"

# The partition's views: its routed ones by default; CI points the abstract
# at the one made from the placed partition before it is routed
[vars]
port_lef = "build/port/views/frp_port.lef"
port_gds = "build/port/final.gds"
port_lib_slow = "build/port/views/slow.lib"
port_lib_fast = "build/port/views/fast.lib"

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

# The partition as its own flow writes it: abstract, layout and a timing
# view for each corner
[[macro]]
name = "frp_port"
lef = "$port_lef"
gds = "$port_gds"
lib = { slow = "$port_lib_slow", fast = "$port_lib_fast" }

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after the first global placement"
