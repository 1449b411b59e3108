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

# The SRAM banks, with the kit's own abstract
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"

# Ports of the shared interface that the partition has no use for
[[allow]]
what = "unread_input"
names = ["spine_start", "test_mode"]
reason = "spine_start marks header lanes for the top's ingest, and the partition finds each header from its venue ring's read pointer and the record lengths; test_mode has no function in the partition, whose clock gates take their test enable from scan_en"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after the first global placement"

# Port budgets of the partition: every port is registered next to its pin,
# so the top and the neighbour share the cycle as the plan's first cut says.

# Spine, time base, ring, request ready and reset inputs
[[timing.port]]
name = ["rst_n", "spine_*", "time_*", "request_ready", "ring_in_*"]
modes = ["func"]
input_ns = [0.0, 0.300]

# Requests and ring hop outputs
[[timing.port]]
name = ["request_valid", "request_venue*", "request_lines*", "ring_out_*"]
modes = ["func"]
output_ns = [0.0, 0.650]

# MAC client port, with about 20 ps of wire to the die edge
[[timing.port]]
name = ["mac_tdata*", "mac_tkeep*", "mac_tlast", "mac_tvalid"]
modes = ["func"]
output_ns = [0.0, 0.350]

[[timing.port]]
name = ["mac_tready"]
modes = ["func"]
input_ns = [0.0, 0.395]

# Scan ports are static in functional mode
[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.650]

# Scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
