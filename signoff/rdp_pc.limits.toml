# Pseudo-channel partition rdp_pc: four copies under rdp_top
kind = "block"
kit = "asap7"
cells = 40000

[limits]
# Share of the 2% static drop, with 1.7% at the top
ir_drop_pct = 0.3

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Clocks
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.3]

[[timing.clock]]
name = ["rck"]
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

# PHY read word, timed from the rck edge at the pin
[[timing.port]]
name = ["phy_*"]
modes = ["func"]
input_ns = [0.06, 0.38]
against = "pin"

# Outline fixed at RTL freeze: the routed partition at 56% utilization (run 12, 5,049 um2)
[[goal]]
figure = "die_area_um2"
max = 5050
