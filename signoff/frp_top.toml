include = "signoff/frp_top.limits.toml"
design = "designs/frp_top.json"

# The top reads eight partitions flat, so every tool gets three times its time
patience = 3

# The partition's views, as its flow writes them, with the abstract that the
# top's layout reads (its M5 obstruction clipped to the outline by the top's
# make include); CI points the abstract at the one made from the placed
# partition before it is routed
[vars]
port_lef = "build/top/port_view/frp_port.lef"
port_gds = "build/port/final.gds"
port_lib_slow = "build/port/views/slow.lib"
port_lib_fast = "build/port/views/fast.lib"
port_lib_typical = "build/port/views/typical.lib"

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
# view for each corner, the typical one for power and clock slew
[[macro]]
name = "frp_port"
lef = "$port_lef"
gds = "$port_gds"
lib = { slow = "$port_lib_slow", fast = "$port_lib_fast", typical = "$port_lib_typical" }

# The SRAM inside the partitions, a black box with its LEF pins as in the
# partition's own run
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after the first global placement"
