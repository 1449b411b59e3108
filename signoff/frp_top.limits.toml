# Bungalow-FRP top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 74000                      # twice the top's own size of 37,000, corrected after trial synthesis

[limits]
ir_drop_pct = 1.5                  # the top's share of the 3% per rail, which feeds all eight partitions

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]

# Functional clock: 1.0625 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

# Scan shift: 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# DMA ingest inputs
[[timing.port]]
name = ["ingest_west_tdata*", "ingest_west_tkeep*", "ingest_west_tlast", "ingest_west_tvalid",
        "ingest_east_tdata*", "ingest_east_tkeep*", "ingest_east_tlast", "ingest_east_tvalid"]
modes = ["func"]
input_ns = [0.0, 0.375]

# Ingest ready back to the DMA
[[timing.port]]
name = ["ingest_west_tready", "ingest_east_tready"]
modes = ["func"]
output_ns = [0.0, 0.420]

# Prefetch requests to the DMA
[[timing.port]]
name = ["prefetch_tdata*", "prefetch_tvalid"]
modes = ["func"]
output_ns = [0.0, 0.420]

# Prefetch ready from the DMA
[[timing.port]]
name = ["prefetch_tready"]
modes = ["func"]
input_ns = [0.0, 0.375]

# Replay start strobe from the appliance timing unit
[[timing.port]]
name = ["replay_start"]
modes = ["func"]
input_ns = [0.0, 0.515]

# MAC client data
[[timing.port]]
name = ["mac*_tdata*", "mac*_tkeep*", "mac*_tlast", "mac*_tvalid"]
modes = ["func"]
output_ns = [0.0, 0.330]

# MAC client ready
[[timing.port]]
name = ["mac*_tready"]
modes = ["func"]
input_ns = [0.0, 0.375]

# Reset and other functional inputs: the timing unit's budget
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.420]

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

# Throughput per port, from the workload run
[[goal]]
figure = "bench_port_beats_per_kcycle"
min = 750

[[goal]]
figure = "bench_decisions_per_kcycle"
min = 250

# Die outline from the partitions at 52% starting utilization, the 12 um
# spine and the row channels (343.71 x 910.71 um)
[[goal]]
figure = "die_area_um2"
max = 313800
