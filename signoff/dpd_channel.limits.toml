kind = "block"
kit = "asap7"
cells = 60000                  # twice the planned 30,000

[limits]
ir_drop_pct = 1.0              # the partition's share of the 3% static drop

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8138             # 1228.8 MHz
uncertainty_ns = [0.010, 0.024]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0                # scan shift at 200 MHz
uncertainty_ns = [0.010, 0.024]

# Outline frozen at RTL freeze: 87.048 x 129.600 um, from 52% utilization
[[goal]]
figure = "die_area_um2"
max = 11282
