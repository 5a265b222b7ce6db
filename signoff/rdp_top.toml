include = "signoff/rdp_top.limits.toml"
design = "design.json"

[vars]
pc_views = "build/pcflow/views"

[files]
synth = "build/topflow/1_synth.v"
odb = "build/topflow/6_final.odb"
gds = "build/topflow/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/rdp_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/rdp_top.sdc"]

# Scan ports, and the functional ports while shifting, by the budgets of the SDC
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.47]

[[timing.port]]
name = ["scan_en"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["phy*"]
modes = ["shift"]
input_ns = [0.06, 0.38]

[[timing.port]]
name = ["rd*"]
modes = ["shift"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["tag*"]
modes = ["shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.425]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "rdp_pc"
lef = "$pc_views/rdp_pc.lef"
gds = "$pc_views/rdp_pc.gds"
lib = { slow = "$pc_views/rdp_pc_slow.lib", typical = "$pc_views/rdp_pc_typical.lib", fast = "$pc_views/rdp_pc_fast.lib" }

[[crossing]]
scheme = "synchroniser"
from = ["cfg_req"]
reason = "register port request from an unclocked requester, through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["cfg_write", "cfg_addr", "cfg_wdata"]
reason = "held stable by the requester from cfg_req until cfg_ack, and sampled only after the synchronized request"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rck0_rst_n", "rck1_rst_n", "rck2_rst_n", "rck3_rst_n"]
reason = "asserted asynchronously and released through a reset synchronizer in its own domain"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's twelve chains are stitched after synthesis onto the scan ports that the RTL declares"
