include = "signoff/rdp_top.limits.toml"
design = "design.json"

[vars]
pc_views = "build/pcflow/views"
top_build = "build/topflow"

[files]
synth = "$top_build/1_synth.v"
odb = "$top_build/6_final.odb"
gds = "$top_build/6_final.gds"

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

# Register bits that no register holds (interface, Register map: bits that a table does not name
# read 0, and only the low SLIP_WIDTH bits of each slip field are stored). With DESKEW_UI = 4 a
# slip field stores two bits, so bits 2 and 3 of each nibble of SLIP_p_n read 0; every other
# register reads 0 above bit 21.
[[allow]]
what = "constant_output"
names = ["cfg_rdata[22]", "cfg_rdata[23]", "cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "no register holds these bits; they read 0 (interface, Register map)"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no register stores these bits of a write (interface, Register map); counters clear on any write"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "rdp_pc"
lef = "$pc_views/rdp_pc.lef"
gds = "$pc_views/rdp_pc.gds"
lib = { slow = "$pc_views/rdp_pc_slow.lib", typical = "$pc_views/rdp_pc_typical.lib", fast = "$pc_views/rdp_pc_fast.lib" }

# Resets and scan ports that go on into the partitions: each partition releases its resets through
# its own synchronizers and keeps its scan chains inside one clock tree; its own sign-off judges
# those crossings. These entries come before the top's reset entry, which would take them first.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "rck0_rst_n", "rck1_rst_n", "rck2_rst_n", "rck3_rst_n"]
to = ["u_pc*.core_rst_n", "u_pc*.rck_rst_n"]
reason = "a partition's reset pins feed its own reset synchronizers, judged by the partition's sign-off (its reset crossings)"

[[crossing]]
scheme = "static"
from = ["scan_in*"]
to = ["u_pc*.scan_in*"]
modes = ["func"]
reason = "in the functional mode scan_en is held at 0, so no scan flop of a partition's chain samples its scan input"

[[crossing]]
scheme = "static"
from = ["u_pc*.scan_out*"]
to = ["scan_out*"]
modes = ["func"]
reason = "a partition's scan output carries its last chain flop, read only while shifting; in the functional mode the tester ignores scan_out"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_req"]
reason = "register port request from an unclocked requester, through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["cfg_write", "cfg_addr", "cfg_wdata"]
reason = "held stable by the requester from cfg_req until cfg_ack, and sampled only after the synchronized request"

# The word-clock resets reach only the partitions (entry above); core_rst_n also feeds the top's
# own synchronizer.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "asserted asynchronously and released through a reset synchronizer in its own domain"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's twelve chains are stitched after synthesis onto the scan ports that the RTL declares"

# Feed points on the M9 straps under the die's power bumps, as written by flow/rdp_top/2_2_pdn.tcl
[power]
sources.VDD = [["M9", 17.200, 14.000], ["M9", 17.200, 20.000], ["M9", 17.200, 26.000], ["M9", 28.000, 14.000], ["M9", 28.000, 20.000], ["M9", 28.000, 26.000], ["M9", 60.400, 14.000], ["M9", 60.400, 20.000], ["M9", 60.400, 26.000], ["M9", 92.800, 14.000], ["M9", 92.800, 20.000], ["M9", 92.800, 26.000], ["M9", 103.600, 14.000], ["M9", 103.600, 20.000], ["M9", 103.600, 26.000], ["M9", 136.000, 14.000], ["M9", 136.000, 20.000], ["M9", 136.000, 26.000], ["M9", 146.800, 14.000], ["M9", 146.800, 20.000], ["M9", 146.800, 26.000], ["M9", 179.200, 14.000], ["M9", 179.200, 20.000], ["M9", 179.200, 26.000], ["M9", 222.400, 14.000], ["M9", 222.400, 20.000], ["M9", 222.400, 26.000], ["M9", 17.200, 94.000], ["M9", 17.200, 100.000], ["M9", 17.200, 106.000], ["M9", 28.000, 94.000], ["M9", 28.000, 100.000], ["M9", 28.000, 106.000], ["M9", 60.400, 94.000], ["M9", 60.400, 100.000], ["M9", 60.400, 106.000], ["M9", 92.800, 94.000], ["M9", 92.800, 100.000], ["M9", 92.800, 106.000], ["M9", 103.600, 94.000], ["M9", 103.600, 100.000], ["M9", 103.600, 106.000], ["M9", 136.000, 94.000], ["M9", 136.000, 100.000], ["M9", 136.000, 106.000], ["M9", 146.800, 94.000], ["M9", 146.800, 100.000], ["M9", 146.800, 106.000], ["M9", 179.200, 94.000], ["M9", 179.200, 100.000], ["M9", 179.200, 106.000], ["M9", 222.400, 94.000], ["M9", 222.400, 100.000], ["M9", 222.400, 106.000], ["M9", 17.200, 174.000], ["M9", 17.200, 180.000], ["M9", 17.200, 186.000], ["M9", 28.000, 174.000], ["M9", 28.000, 180.000], ["M9", 28.000, 186.000], ["M9", 60.400, 174.000], ["M9", 60.400, 180.000], ["M9", 60.400, 186.000], ["M9", 92.800, 174.000], ["M9", 92.800, 180.000], ["M9", 92.800, 186.000], ["M9", 103.600, 174.000], ["M9", 103.600, 180.000], ["M9", 103.600, 186.000], ["M9", 136.000, 174.000], ["M9", 136.000, 180.000], ["M9", 136.000, 186.000], ["M9", 146.800, 174.000], ["M9", 146.800, 180.000], ["M9", 146.800, 186.000], ["M9", 179.200, 174.000], ["M9", 179.200, 180.000], ["M9", 179.200, 186.000], ["M9", 222.400, 174.000], ["M9", 222.400, 180.000], ["M9", 222.400, 186.000]]
sources.VSS = [["M9", 22.600, 54.000], ["M9", 22.600, 60.000], ["M9", 22.600, 66.000], ["M9", 55.000, 54.000], ["M9", 55.000, 60.000], ["M9", 55.000, 66.000], ["M9", 65.800, 54.000], ["M9", 65.800, 60.000], ["M9", 65.800, 66.000], ["M9", 98.200, 54.000], ["M9", 98.200, 60.000], ["M9", 98.200, 66.000], ["M9", 141.400, 54.000], ["M9", 141.400, 60.000], ["M9", 141.400, 66.000], ["M9", 173.800, 54.000], ["M9", 173.800, 60.000], ["M9", 173.800, 66.000], ["M9", 184.600, 54.000], ["M9", 184.600, 60.000], ["M9", 184.600, 66.000], ["M9", 217.000, 54.000], ["M9", 217.000, 60.000], ["M9", 217.000, 66.000], ["M9", 22.600, 134.000], ["M9", 22.600, 140.000], ["M9", 22.600, 146.000], ["M9", 55.000, 134.000], ["M9", 55.000, 140.000], ["M9", 55.000, 146.000], ["M9", 65.800, 134.000], ["M9", 65.800, 140.000], ["M9", 65.800, 146.000], ["M9", 98.200, 134.000], ["M9", 98.200, 140.000], ["M9", 98.200, 146.000], ["M9", 141.400, 134.000], ["M9", 141.400, 140.000], ["M9", 141.400, 146.000], ["M9", 173.800, 134.000], ["M9", 173.800, 140.000], ["M9", 173.800, 146.000], ["M9", 184.600, 134.000], ["M9", 184.600, 140.000], ["M9", 184.600, 146.000], ["M9", 217.000, 134.000], ["M9", 217.000, 140.000], ["M9", 217.000, 146.000]]
