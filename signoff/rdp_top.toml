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
sources.VDD = [["M9", 16.000, 13.000], ["M9", 16.000, 15.000], ["M9", 16.000, 17.000], ["M9", 16.000, 19.000], ["M9", 16.000, 21.000], ["M9", 16.000, 23.000], ["M9", 16.000, 25.000], ["M9", 16.000, 27.000], ["M9", 22.000, 13.000], ["M9", 22.000, 15.000], ["M9", 22.000, 17.000], ["M9", 22.000, 19.000], ["M9", 22.000, 21.000], ["M9", 22.000, 23.000], ["M9", 22.000, 25.000], ["M9", 22.000, 27.000], ["M9", 28.000, 13.000], ["M9", 28.000, 15.000], ["M9", 28.000, 17.000], ["M9", 28.000, 19.000], ["M9", 28.000, 21.000], ["M9", 28.000, 23.000], ["M9", 28.000, 25.000], ["M9", 28.000, 27.000], ["M9", 52.000, 13.000], ["M9", 52.000, 15.000], ["M9", 52.000, 17.000], ["M9", 52.000, 19.000], ["M9", 52.000, 21.000], ["M9", 52.000, 23.000], ["M9", 52.000, 25.000], ["M9", 52.000, 27.000], ["M9", 58.000, 13.000], ["M9", 58.000, 15.000], ["M9", 58.000, 17.000], ["M9", 58.000, 19.000], ["M9", 58.000, 21.000], ["M9", 58.000, 23.000], ["M9", 58.000, 25.000], ["M9", 58.000, 27.000], ["M9", 64.000, 13.000], ["M9", 64.000, 15.000], ["M9", 64.000, 17.000], ["M9", 64.000, 19.000], ["M9", 64.000, 21.000], ["M9", 64.000, 23.000], ["M9", 64.000, 25.000], ["M9", 64.000, 27.000], ["M9", 94.000, 13.000], ["M9", 94.000, 15.000], ["M9", 94.000, 17.000], ["M9", 94.000, 19.000], ["M9", 94.000, 21.000], ["M9", 94.000, 23.000], ["M9", 94.000, 25.000], ["M9", 94.000, 27.000], ["M9", 100.000, 13.000], ["M9", 100.000, 15.000], ["M9", 100.000, 17.000], ["M9", 100.000, 19.000], ["M9", 100.000, 21.000], ["M9", 100.000, 23.000], ["M9", 100.000, 25.000], ["M9", 100.000, 27.000], ["M9", 106.000, 13.000], ["M9", 106.000, 15.000], ["M9", 106.000, 17.000], ["M9", 106.000, 19.000], ["M9", 106.000, 21.000], ["M9", 106.000, 23.000], ["M9", 106.000, 25.000], ["M9", 106.000, 27.000], ["M9", 136.000, 13.000], ["M9", 136.000, 15.000], ["M9", 136.000, 17.000], ["M9", 136.000, 19.000], ["M9", 136.000, 21.000], ["M9", 136.000, 23.000], ["M9", 136.000, 25.000], ["M9", 136.000, 27.000], ["M9", 142.000, 13.000], ["M9", 142.000, 15.000], ["M9", 142.000, 17.000], ["M9", 142.000, 19.000], ["M9", 142.000, 21.000], ["M9", 142.000, 23.000], ["M9", 142.000, 25.000], ["M9", 142.000, 27.000], ["M9", 148.000, 13.000], ["M9", 148.000, 15.000], ["M9", 148.000, 17.000], ["M9", 148.000, 19.000], ["M9", 148.000, 21.000], ["M9", 148.000, 23.000], ["M9", 148.000, 25.000], ["M9", 148.000, 27.000], ["M9", 172.000, 13.000], ["M9", 172.000, 15.000], ["M9", 172.000, 17.000], ["M9", 172.000, 19.000], ["M9", 172.000, 21.000], ["M9", 172.000, 23.000], ["M9", 172.000, 25.000], ["M9", 172.000, 27.000], ["M9", 178.000, 13.000], ["M9", 178.000, 15.000], ["M9", 178.000, 17.000], ["M9", 178.000, 19.000], ["M9", 178.000, 21.000], ["M9", 178.000, 23.000], ["M9", 178.000, 25.000], ["M9", 178.000, 27.000], ["M9", 184.000, 13.000], ["M9", 184.000, 15.000], ["M9", 184.000, 17.000], ["M9", 184.000, 19.000], ["M9", 184.000, 21.000], ["M9", 184.000, 23.000], ["M9", 184.000, 25.000], ["M9", 184.000, 27.000], ["M9", 214.000, 13.000], ["M9", 214.000, 15.000], ["M9", 214.000, 17.000], ["M9", 214.000, 19.000], ["M9", 214.000, 21.000], ["M9", 214.000, 23.000], ["M9", 214.000, 25.000], ["M9", 214.000, 27.000], ["M9", 220.000, 13.000], ["M9", 220.000, 15.000], ["M9", 220.000, 17.000], ["M9", 220.000, 19.000], ["M9", 220.000, 21.000], ["M9", 220.000, 23.000], ["M9", 220.000, 25.000], ["M9", 220.000, 27.000], ["M9", 16.000, 93.000], ["M9", 16.000, 95.000], ["M9", 16.000, 97.000], ["M9", 16.000, 99.000], ["M9", 16.000, 101.000], ["M9", 16.000, 103.000], ["M9", 16.000, 105.000], ["M9", 16.000, 107.000], ["M9", 22.000, 93.000], ["M9", 22.000, 95.000], ["M9", 22.000, 97.000], ["M9", 22.000, 99.000], ["M9", 22.000, 101.000], ["M9", 22.000, 103.000], ["M9", 22.000, 105.000], ["M9", 22.000, 107.000], ["M9", 28.000, 93.000], ["M9", 28.000, 95.000], ["M9", 28.000, 97.000], ["M9", 28.000, 99.000], ["M9", 28.000, 101.000], ["M9", 28.000, 103.000], ["M9", 28.000, 105.000], ["M9", 28.000, 107.000], ["M9", 52.000, 93.000], ["M9", 52.000, 95.000], ["M9", 52.000, 97.000], ["M9", 52.000, 99.000], ["M9", 52.000, 101.000], ["M9", 52.000, 103.000], ["M9", 52.000, 105.000], ["M9", 52.000, 107.000], ["M9", 58.000, 93.000], ["M9", 58.000, 95.000], ["M9", 58.000, 97.000], ["M9", 58.000, 99.000], ["M9", 58.000, 101.000], ["M9", 58.000, 103.000], ["M9", 58.000, 105.000], ["M9", 58.000, 107.000], ["M9", 64.000, 93.000], ["M9", 64.000, 95.000], ["M9", 64.000, 97.000], ["M9", 64.000, 99.000], ["M9", 64.000, 101.000], ["M9", 64.000, 103.000], ["M9", 64.000, 105.000], ["M9", 64.000, 107.000], ["M9", 94.000, 93.000], ["M9", 94.000, 95.000], ["M9", 94.000, 97.000], ["M9", 94.000, 99.000], ["M9", 94.000, 101.000], ["M9", 94.000, 103.000], ["M9", 94.000, 105.000], ["M9", 94.000, 107.000], ["M9", 100.000, 93.000], ["M9", 100.000, 95.000], ["M9", 100.000, 97.000], ["M9", 100.000, 99.000], ["M9", 100.000, 101.000], ["M9", 100.000, 103.000], ["M9", 100.000, 105.000], ["M9", 100.000, 107.000], ["M9", 106.000, 93.000], ["M9", 106.000, 95.000], ["M9", 106.000, 97.000], ["M9", 106.000, 99.000], ["M9", 106.000, 101.000], ["M9", 106.000, 103.000], ["M9", 106.000, 105.000], ["M9", 106.000, 107.000], ["M9", 136.000, 93.000], ["M9", 136.000, 95.000], ["M9", 136.000, 97.000], ["M9", 136.000, 99.000], ["M9", 136.000, 101.000], ["M9", 136.000, 103.000], ["M9", 136.000, 105.000], ["M9", 136.000, 107.000], ["M9", 142.000, 93.000], ["M9", 142.000, 95.000], ["M9", 142.000, 97.000], ["M9", 142.000, 99.000], ["M9", 142.000, 101.000], ["M9", 142.000, 103.000], ["M9", 142.000, 105.000], ["M9", 142.000, 107.000], ["M9", 148.000, 93.000], ["M9", 148.000, 95.000], ["M9", 148.000, 97.000], ["M9", 148.000, 99.000], ["M9", 148.000, 101.000], ["M9", 148.000, 103.000], ["M9", 148.000, 105.000], ["M9", 148.000, 107.000], ["M9", 172.000, 93.000], ["M9", 172.000, 95.000], ["M9", 172.000, 97.000], ["M9", 172.000, 99.000], ["M9", 172.000, 101.000], ["M9", 172.000, 103.000], ["M9", 172.000, 105.000], ["M9", 172.000, 107.000], ["M9", 178.000, 93.000], ["M9", 178.000, 95.000], ["M9", 178.000, 97.000], ["M9", 178.000, 99.000], ["M9", 178.000, 101.000], ["M9", 178.000, 103.000], ["M9", 178.000, 105.000], ["M9", 178.000, 107.000], ["M9", 184.000, 93.000], ["M9", 184.000, 95.000], ["M9", 184.000, 97.000], ["M9", 184.000, 99.000], ["M9", 184.000, 101.000], ["M9", 184.000, 103.000], ["M9", 184.000, 105.000], ["M9", 184.000, 107.000], ["M9", 214.000, 93.000], ["M9", 214.000, 95.000], ["M9", 214.000, 97.000], ["M9", 214.000, 99.000], ["M9", 214.000, 101.000], ["M9", 214.000, 103.000], ["M9", 214.000, 105.000], ["M9", 214.000, 107.000], ["M9", 220.000, 93.000], ["M9", 220.000, 95.000], ["M9", 220.000, 97.000], ["M9", 220.000, 99.000], ["M9", 220.000, 101.000], ["M9", 220.000, 103.000], ["M9", 220.000, 105.000], ["M9", 220.000, 107.000], ["M9", 16.000, 173.000], ["M9", 16.000, 175.000], ["M9", 16.000, 177.000], ["M9", 16.000, 179.000], ["M9", 16.000, 181.000], ["M9", 16.000, 183.000], ["M9", 16.000, 185.000], ["M9", 16.000, 187.000], ["M9", 22.000, 173.000], ["M9", 22.000, 175.000], ["M9", 22.000, 177.000], ["M9", 22.000, 179.000], ["M9", 22.000, 181.000], ["M9", 22.000, 183.000], ["M9", 22.000, 185.000], ["M9", 22.000, 187.000], ["M9", 28.000, 173.000], ["M9", 28.000, 175.000], ["M9", 28.000, 177.000], ["M9", 28.000, 179.000], ["M9", 28.000, 181.000], ["M9", 28.000, 183.000], ["M9", 28.000, 185.000], ["M9", 28.000, 187.000], ["M9", 52.000, 173.000], ["M9", 52.000, 175.000], ["M9", 52.000, 177.000], ["M9", 52.000, 179.000], ["M9", 52.000, 181.000], ["M9", 52.000, 183.000], ["M9", 52.000, 185.000], ["M9", 52.000, 187.000], ["M9", 58.000, 173.000], ["M9", 58.000, 175.000], ["M9", 58.000, 177.000], ["M9", 58.000, 179.000], ["M9", 58.000, 181.000], ["M9", 58.000, 183.000], ["M9", 58.000, 185.000], ["M9", 58.000, 187.000], ["M9", 64.000, 173.000], ["M9", 64.000, 175.000], ["M9", 64.000, 177.000], ["M9", 64.000, 179.000], ["M9", 64.000, 181.000], ["M9", 64.000, 183.000], ["M9", 64.000, 185.000], ["M9", 64.000, 187.000], ["M9", 94.000, 173.000], ["M9", 94.000, 175.000], ["M9", 94.000, 177.000], ["M9", 94.000, 179.000], ["M9", 94.000, 181.000], ["M9", 94.000, 183.000], ["M9", 94.000, 185.000], ["M9", 94.000, 187.000], ["M9", 100.000, 173.000], ["M9", 100.000, 175.000], ["M9", 100.000, 177.000], ["M9", 100.000, 179.000], ["M9", 100.000, 181.000], ["M9", 100.000, 183.000], ["M9", 100.000, 185.000], ["M9", 100.000, 187.000], ["M9", 106.000, 173.000], ["M9", 106.000, 175.000], ["M9", 106.000, 177.000], ["M9", 106.000, 179.000], ["M9", 106.000, 181.000], ["M9", 106.000, 183.000], ["M9", 106.000, 185.000], ["M9", 106.000, 187.000], ["M9", 136.000, 173.000], ["M9", 136.000, 175.000], ["M9", 136.000, 177.000], ["M9", 136.000, 179.000], ["M9", 136.000, 181.000], ["M9", 136.000, 183.000], ["M9", 136.000, 185.000], ["M9", 136.000, 187.000], ["M9", 142.000, 173.000], ["M9", 142.000, 175.000], ["M9", 142.000, 177.000], ["M9", 142.000, 179.000], ["M9", 142.000, 181.000], ["M9", 142.000, 183.000], ["M9", 142.000, 185.000], ["M9", 142.000, 187.000], ["M9", 148.000, 173.000], ["M9", 148.000, 175.000], ["M9", 148.000, 177.000], ["M9", 148.000, 179.000], ["M9", 148.000, 181.000], ["M9", 148.000, 183.000], ["M9", 148.000, 185.000], ["M9", 148.000, 187.000], ["M9", 172.000, 173.000], ["M9", 172.000, 175.000], ["M9", 172.000, 177.000], ["M9", 172.000, 179.000], ["M9", 172.000, 181.000], ["M9", 172.000, 183.000], ["M9", 172.000, 185.000], ["M9", 172.000, 187.000], ["M9", 178.000, 173.000], ["M9", 178.000, 175.000], ["M9", 178.000, 177.000], ["M9", 178.000, 179.000], ["M9", 178.000, 181.000], ["M9", 178.000, 183.000], ["M9", 178.000, 185.000], ["M9", 178.000, 187.000], ["M9", 184.000, 173.000], ["M9", 184.000, 175.000], ["M9", 184.000, 177.000], ["M9", 184.000, 179.000], ["M9", 184.000, 181.000], ["M9", 184.000, 183.000], ["M9", 184.000, 185.000], ["M9", 184.000, 187.000], ["M9", 214.000, 173.000], ["M9", 214.000, 175.000], ["M9", 214.000, 177.000], ["M9", 214.000, 179.000], ["M9", 214.000, 181.000], ["M9", 214.000, 183.000], ["M9", 214.000, 185.000], ["M9", 214.000, 187.000], ["M9", 220.000, 173.000], ["M9", 220.000, 175.000], ["M9", 220.000, 177.000], ["M9", 220.000, 179.000], ["M9", 220.000, 181.000], ["M9", 220.000, 183.000], ["M9", 220.000, 185.000], ["M9", 220.000, 187.000]]
sources.VSS = [["M9", 13.000, 53.000], ["M9", 13.000, 55.000], ["M9", 13.000, 57.000], ["M9", 13.000, 59.000], ["M9", 13.000, 61.000], ["M9", 13.000, 63.000], ["M9", 13.000, 65.000], ["M9", 13.000, 67.000], ["M9", 19.000, 53.000], ["M9", 19.000, 55.000], ["M9", 19.000, 57.000], ["M9", 19.000, 59.000], ["M9", 19.000, 61.000], ["M9", 19.000, 63.000], ["M9", 19.000, 65.000], ["M9", 19.000, 67.000], ["M9", 25.000, 53.000], ["M9", 25.000, 55.000], ["M9", 25.000, 57.000], ["M9", 25.000, 59.000], ["M9", 25.000, 61.000], ["M9", 25.000, 63.000], ["M9", 25.000, 65.000], ["M9", 25.000, 67.000], ["M9", 55.000, 53.000], ["M9", 55.000, 55.000], ["M9", 55.000, 57.000], ["M9", 55.000, 59.000], ["M9", 55.000, 61.000], ["M9", 55.000, 63.000], ["M9", 55.000, 65.000], ["M9", 55.000, 67.000], ["M9", 61.000, 53.000], ["M9", 61.000, 55.000], ["M9", 61.000, 57.000], ["M9", 61.000, 59.000], ["M9", 61.000, 61.000], ["M9", 61.000, 63.000], ["M9", 61.000, 65.000], ["M9", 61.000, 67.000], ["M9", 67.000, 53.000], ["M9", 67.000, 55.000], ["M9", 67.000, 57.000], ["M9", 67.000, 59.000], ["M9", 67.000, 61.000], ["M9", 67.000, 63.000], ["M9", 67.000, 65.000], ["M9", 67.000, 67.000], ["M9", 97.000, 53.000], ["M9", 97.000, 55.000], ["M9", 97.000, 57.000], ["M9", 97.000, 59.000], ["M9", 97.000, 61.000], ["M9", 97.000, 63.000], ["M9", 97.000, 65.000], ["M9", 97.000, 67.000], ["M9", 103.000, 53.000], ["M9", 103.000, 55.000], ["M9", 103.000, 57.000], ["M9", 103.000, 59.000], ["M9", 103.000, 61.000], ["M9", 103.000, 63.000], ["M9", 103.000, 65.000], ["M9", 103.000, 67.000], ["M9", 133.000, 53.000], ["M9", 133.000, 55.000], ["M9", 133.000, 57.000], ["M9", 133.000, 59.000], ["M9", 133.000, 61.000], ["M9", 133.000, 63.000], ["M9", 133.000, 65.000], ["M9", 133.000, 67.000], ["M9", 139.000, 53.000], ["M9", 139.000, 55.000], ["M9", 139.000, 57.000], ["M9", 139.000, 59.000], ["M9", 139.000, 61.000], ["M9", 139.000, 63.000], ["M9", 139.000, 65.000], ["M9", 139.000, 67.000], ["M9", 145.000, 53.000], ["M9", 145.000, 55.000], ["M9", 145.000, 57.000], ["M9", 145.000, 59.000], ["M9", 145.000, 61.000], ["M9", 145.000, 63.000], ["M9", 145.000, 65.000], ["M9", 145.000, 67.000], ["M9", 175.000, 53.000], ["M9", 175.000, 55.000], ["M9", 175.000, 57.000], ["M9", 175.000, 59.000], ["M9", 175.000, 61.000], ["M9", 175.000, 63.000], ["M9", 175.000, 65.000], ["M9", 175.000, 67.000], ["M9", 181.000, 53.000], ["M9", 181.000, 55.000], ["M9", 181.000, 57.000], ["M9", 181.000, 59.000], ["M9", 181.000, 61.000], ["M9", 181.000, 63.000], ["M9", 181.000, 65.000], ["M9", 181.000, 67.000], ["M9", 187.000, 53.000], ["M9", 187.000, 55.000], ["M9", 187.000, 57.000], ["M9", 187.000, 59.000], ["M9", 187.000, 61.000], ["M9", 187.000, 63.000], ["M9", 187.000, 65.000], ["M9", 187.000, 67.000], ["M9", 217.000, 53.000], ["M9", 217.000, 55.000], ["M9", 217.000, 57.000], ["M9", 217.000, 59.000], ["M9", 217.000, 61.000], ["M9", 217.000, 63.000], ["M9", 217.000, 65.000], ["M9", 217.000, 67.000], ["M9", 223.000, 53.000], ["M9", 223.000, 55.000], ["M9", 223.000, 57.000], ["M9", 223.000, 59.000], ["M9", 223.000, 61.000], ["M9", 223.000, 63.000], ["M9", 223.000, 65.000], ["M9", 223.000, 67.000], ["M9", 13.000, 133.000], ["M9", 13.000, 135.000], ["M9", 13.000, 137.000], ["M9", 13.000, 139.000], ["M9", 13.000, 141.000], ["M9", 13.000, 143.000], ["M9", 13.000, 145.000], ["M9", 13.000, 147.000], ["M9", 19.000, 133.000], ["M9", 19.000, 135.000], ["M9", 19.000, 137.000], ["M9", 19.000, 139.000], ["M9", 19.000, 141.000], ["M9", 19.000, 143.000], ["M9", 19.000, 145.000], ["M9", 19.000, 147.000], ["M9", 25.000, 133.000], ["M9", 25.000, 135.000], ["M9", 25.000, 137.000], ["M9", 25.000, 139.000], ["M9", 25.000, 141.000], ["M9", 25.000, 143.000], ["M9", 25.000, 145.000], ["M9", 25.000, 147.000], ["M9", 55.000, 133.000], ["M9", 55.000, 135.000], ["M9", 55.000, 137.000], ["M9", 55.000, 139.000], ["M9", 55.000, 141.000], ["M9", 55.000, 143.000], ["M9", 55.000, 145.000], ["M9", 55.000, 147.000], ["M9", 61.000, 133.000], ["M9", 61.000, 135.000], ["M9", 61.000, 137.000], ["M9", 61.000, 139.000], ["M9", 61.000, 141.000], ["M9", 61.000, 143.000], ["M9", 61.000, 145.000], ["M9", 61.000, 147.000], ["M9", 67.000, 133.000], ["M9", 67.000, 135.000], ["M9", 67.000, 137.000], ["M9", 67.000, 139.000], ["M9", 67.000, 141.000], ["M9", 67.000, 143.000], ["M9", 67.000, 145.000], ["M9", 67.000, 147.000], ["M9", 97.000, 133.000], ["M9", 97.000, 135.000], ["M9", 97.000, 137.000], ["M9", 97.000, 139.000], ["M9", 97.000, 141.000], ["M9", 97.000, 143.000], ["M9", 97.000, 145.000], ["M9", 97.000, 147.000], ["M9", 103.000, 133.000], ["M9", 103.000, 135.000], ["M9", 103.000, 137.000], ["M9", 103.000, 139.000], ["M9", 103.000, 141.000], ["M9", 103.000, 143.000], ["M9", 103.000, 145.000], ["M9", 103.000, 147.000], ["M9", 133.000, 133.000], ["M9", 133.000, 135.000], ["M9", 133.000, 137.000], ["M9", 133.000, 139.000], ["M9", 133.000, 141.000], ["M9", 133.000, 143.000], ["M9", 133.000, 145.000], ["M9", 133.000, 147.000], ["M9", 139.000, 133.000], ["M9", 139.000, 135.000], ["M9", 139.000, 137.000], ["M9", 139.000, 139.000], ["M9", 139.000, 141.000], ["M9", 139.000, 143.000], ["M9", 139.000, 145.000], ["M9", 139.000, 147.000], ["M9", 145.000, 133.000], ["M9", 145.000, 135.000], ["M9", 145.000, 137.000], ["M9", 145.000, 139.000], ["M9", 145.000, 141.000], ["M9", 145.000, 143.000], ["M9", 145.000, 145.000], ["M9", 145.000, 147.000], ["M9", 175.000, 133.000], ["M9", 175.000, 135.000], ["M9", 175.000, 137.000], ["M9", 175.000, 139.000], ["M9", 175.000, 141.000], ["M9", 175.000, 143.000], ["M9", 175.000, 145.000], ["M9", 175.000, 147.000], ["M9", 181.000, 133.000], ["M9", 181.000, 135.000], ["M9", 181.000, 137.000], ["M9", 181.000, 139.000], ["M9", 181.000, 141.000], ["M9", 181.000, 143.000], ["M9", 181.000, 145.000], ["M9", 181.000, 147.000], ["M9", 187.000, 133.000], ["M9", 187.000, 135.000], ["M9", 187.000, 137.000], ["M9", 187.000, 139.000], ["M9", 187.000, 141.000], ["M9", 187.000, 143.000], ["M9", 187.000, 145.000], ["M9", 187.000, 147.000], ["M9", 217.000, 133.000], ["M9", 217.000, 135.000], ["M9", 217.000, 137.000], ["M9", 217.000, 139.000], ["M9", 217.000, 141.000], ["M9", 217.000, 143.000], ["M9", 217.000, 145.000], ["M9", 217.000, 147.000], ["M9", 223.000, 133.000], ["M9", 223.000, 135.000], ["M9", 223.000, 137.000], ["M9", 223.000, 139.000], ["M9", 223.000, 141.000], ["M9", 223.000, 143.000], ["M9", 223.000, 145.000], ["M9", 223.000, 147.000]]
