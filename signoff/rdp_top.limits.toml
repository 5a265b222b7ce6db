# Block top rdp_top with its 16 reorder SRAMs; partitions are hardened
kind = "block"
kit = "asap7"
cells = 34000

[limits]
# Share of the 2% static drop, with 0.3% in each partition
ir_drop_pct = 1.7

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_128x64 = 2.5 }

# Clocks
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.3]

[[timing.clock]]
name = ["rck0", "rck1", "rck2", "rck3"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.9412
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.01, 0.03]

# PHY read words, timed from the rckK edge at the pin
[[timing.port]]
name = ["phy*"]
modes = ["func"]
input_ns = [0.06, 0.38]
against = "pin"

# Read ports and tag interface, timed from the mean core_clk arrival
[[timing.port]]
name = ["rd*"]
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["tag*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.425]

# Drive and load at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Sustained return rate of the workload run (FIGURE return_gbps)
[[goal]]
figure = "bench_return_gbps"
min = 1014

# Outline fixed at RTL freeze: four partitions, the SRAM row and the top's cells at 52% (run 16, 44,495 um2)
[[goal]]
figure = "die_area_um2"
max = 44500
