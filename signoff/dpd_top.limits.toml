kind = "block"
kit = "asap7"
cells = 24000                  # twice the planned 12,000 of the top's own logic

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% static drop

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8138             # 1228.8 MHz
uncertainty_ns = [0.010, 0.024]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 4.0                # 250 MHz, asynchronous to clk
uncertainty_ns = [0.010, 0.024]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0                # scan shift at 200 MHz on both clocks
uncertainty_ns = [0.010, 0.024]

# South edge: sample buses, valids and the frame strobe
[[timing.port]]
name = "ch*"
modes = ["func"]
input_ns = [0.0, 0.325]
output_ns = [0.0, 0.325]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "frame_strobe"
modes = ["func"]
input_ns = [0.0, 0.325]
output_ns = [0.0, 0.325]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# West edge: register port and alarms
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "pa_mute"
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "alarm"
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Clocks, resets, scan and any other port
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.325]
output_ns = [0.0, 0.325]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_samples_per_cycle"
min = 1.0

[[goal]]
figure = "bench_latency_cycles"
max = 26

# Die frozen at RTL freeze: 391.176 x 314.280 um (1.245:1)
[[goal]]
figure = "die_area_um2"
max = 122939
