include = "signoff/rdp_pc.limits.toml"
design = "designs/rdp_pc.json"

[vars]
layout = "6_final"

[files]
synth = "build/pcflow/1_synth.v"
odb = "build/pcflow/$layout.odb"
gds = "build/pcflow/$layout.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/sdc/rdp_pc.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/rdp_pc.sdc"]

# Port budgets derived from the top's
[[timing.port]]
name = ["cfg_*", "test_mode", "scan_en", "scan_in*"]
input_ns = [0.02, 0.35]

[[timing.port]]
name = ["burst_*", "stat_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.6912]

[[timing.port]]
name = ["burst_*", "stat_*", "scan_out*"]
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["phy_*"]
modes = ["shift"]
input_ns = [0.06, 0.38]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after placement; the RTL ties scan_out low"

# Resets
[[crossing]]
scheme = "reset"
from = ["rck_rst_n", "core_rst_n"]
modes = ["shift"]
reason = "asynchronous resets from the top, released by the reset synchronizers on the shared test clock"

[[crossing]]
scheme = "reset"
from = ["rck_rst_n", "core_rst_n"]
modes = ["func"]
reason = "asynchronous resets from the top, released by each domain's own reset synchronizer"

# rck and core_clk handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_write.write_code*", "u_fifo_read.read_code*"]
reason = "FIFO pointers in a cyclic Gray code, one bit changes per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_settings_core.settings_request*", "u_settings_rck.settings_acknowledge*", "u_settings_rck.settings_loaded*"]
reason = "settings request and acknowledge of the four-phase handshake, and the loaded level"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.u_rck_reset.reset_n_out*", "u_clock_reset.u_core_reset.reset_n_out*"]
reason = "each side's synchronized reset, seen by the other side as a level"

# Held data
[[crossing]]
scheme = "qualified"
from = ["u_fifo_storage.*"]
reason = "each FIFO entry is written on the rck edge that moves the write pointer, and the core side reads it at the third core edge after the first synchronizer flop can see that pointer, while the entry's path is bounded to 900 ps"

[[crossing]]
scheme = "qualified"
from = ["u_settings_core.held_*"]
reason = "held settings stay stable from the request until the acknowledge, and the shadows load on the synchronized request"
