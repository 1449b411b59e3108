# Bungalow-FRP port partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 54000                      # twice the partition's estimate of 27,000

[limits]
ir_drop_pct = 1.5                  # the partition's share of the 3% per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x128 = 3.0     # each SRAM bank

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

# Partition outline at 52% starting utilization and 1.3:1 (159.84 x 208.17 um)
[[goal]]
figure = "die_area_um2"
max = 33400
