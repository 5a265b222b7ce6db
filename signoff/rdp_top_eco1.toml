include = "signoff/rdp_top.limits.toml"
name = "rdp_top_eco1"
design = "build/eco1/src/design.json"

[vars]
pc_views = "build/pcflow/views"
top_build = "build/eco1/flow"
eco_synth = "build/eco1/synth"

[files]
synth = "$eco_synth/1_synth.v"
odb = "$top_build/6_final.odb"
gds = "$top_build/6_final.gds"

# The ECO's start is release 1.2's routed top, built by the same make from the frozen RTL and
# scripts. The ECO adds its patch gates, two registers and hold delay cells (all named eco1_* but
# the registers) in free sites with every other cell locked, and swaps Vt in the release's routed
# stages; no cell of the release moves or goes, so nothing is excepted (the check fails on an
# exception that matches no change).
[frozen]
start = "build/topflow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "an ECO on the released layout: its ports, pins, outline and every placed cell of the release stay where they are"

# The ECO's own targets: the release's closure margins, and its size against the 52% of the rows
# (release 1.2: 7,848.8 um2 of cells, about 47 um2 below the limit; the ECO is held to about 20)
[[goal]]
figure = "setup_slack_ns"
min = 0.015

[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "cells_added"
max = 250

[[goal]]
figure = "cells_removed"
max = 50

[[goal]]
figure = "cell_area_um2"
max = 7870.0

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
model = ["build/eco1/src/tb/models/fakeregfile_128x64.sv"]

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

# Feed points on the M9 straps under the die's power bumps, as written by flow/rdp_top/power_sources.tcl
# (make top-power-sources) for the bump map of the integration notes
[power]
sources.VDD = [["M9", 10.000, 8.000], ["M9", 10.000, 10.000], ["M9", 10.000, 12.000], ["M9", 10.000, 14.000], ["M9", 10.000, 16.000], ["M9", 10.000, 18.000], ["M9", 10.000, 20.000], ["M9", 10.000, 22.000], ["M9", 16.000, 8.000], ["M9", 16.000, 10.000], ["M9", 16.000, 12.000], ["M9", 16.000, 14.000], ["M9", 16.000, 16.000], ["M9", 16.000, 18.000], ["M9", 16.000, 20.000], ["M9", 16.000, 22.000], ["M9", 22.000, 8.000], ["M9", 22.000, 10.000], ["M9", 22.000, 12.000], ["M9", 22.000, 14.000], ["M9", 22.000, 16.000], ["M9", 22.000, 18.000], ["M9", 22.000, 20.000], ["M9", 22.000, 22.000], ["M9", 40.000, 8.000], ["M9", 40.000, 10.000], ["M9", 40.000, 12.000], ["M9", 40.000, 14.000], ["M9", 40.000, 16.000], ["M9", 40.000, 18.000], ["M9", 40.000, 20.000], ["M9", 40.000, 22.000], ["M9", 46.000, 8.000], ["M9", 46.000, 10.000], ["M9", 46.000, 12.000], ["M9", 46.000, 14.000], ["M9", 46.000, 16.000], ["M9", 46.000, 18.000], ["M9", 46.000, 20.000], ["M9", 46.000, 22.000], ["M9", 52.000, 8.000], ["M9", 52.000, 10.000], ["M9", 52.000, 12.000], ["M9", 52.000, 14.000], ["M9", 52.000, 16.000], ["M9", 52.000, 18.000], ["M9", 52.000, 20.000], ["M9", 52.000, 22.000], ["M9", 70.000, 8.000], ["M9", 70.000, 10.000], ["M9", 70.000, 12.000], ["M9", 70.000, 14.000], ["M9", 70.000, 16.000], ["M9", 70.000, 18.000], ["M9", 70.000, 20.000], ["M9", 70.000, 22.000], ["M9", 76.000, 8.000], ["M9", 76.000, 10.000], ["M9", 76.000, 12.000], ["M9", 76.000, 14.000], ["M9", 76.000, 16.000], ["M9", 76.000, 18.000], ["M9", 76.000, 20.000], ["M9", 76.000, 22.000], ["M9", 82.000, 8.000], ["M9", 82.000, 10.000], ["M9", 82.000, 12.000], ["M9", 82.000, 14.000], ["M9", 82.000, 16.000], ["M9", 82.000, 18.000], ["M9", 82.000, 20.000], ["M9", 82.000, 22.000], ["M9", 100.000, 8.000], ["M9", 100.000, 10.000], ["M9", 100.000, 12.000], ["M9", 100.000, 14.000], ["M9", 100.000, 16.000], ["M9", 100.000, 18.000], ["M9", 100.000, 20.000], ["M9", 100.000, 22.000], ["M9", 106.000, 8.000], ["M9", 106.000, 10.000], ["M9", 106.000, 12.000], ["M9", 106.000, 14.000], ["M9", 106.000, 16.000], ["M9", 106.000, 18.000], ["M9", 106.000, 20.000], ["M9", 106.000, 22.000], ["M9", 112.000, 8.000], ["M9", 112.000, 10.000], ["M9", 112.000, 12.000], ["M9", 112.000, 14.000], ["M9", 112.000, 16.000], ["M9", 112.000, 18.000], ["M9", 112.000, 20.000], ["M9", 112.000, 22.000], ["M9", 130.000, 8.000], ["M9", 130.000, 10.000], ["M9", 130.000, 12.000], ["M9", 130.000, 14.000], ["M9", 130.000, 16.000], ["M9", 130.000, 18.000], ["M9", 130.000, 20.000], ["M9", 130.000, 22.000], ["M9", 136.000, 8.000], ["M9", 136.000, 10.000], ["M9", 136.000, 12.000], ["M9", 136.000, 14.000], ["M9", 136.000, 16.000], ["M9", 136.000, 18.000], ["M9", 136.000, 20.000], ["M9", 136.000, 22.000], ["M9", 142.000, 8.000], ["M9", 142.000, 10.000], ["M9", 142.000, 12.000], ["M9", 142.000, 14.000], ["M9", 142.000, 16.000], ["M9", 142.000, 18.000], ["M9", 142.000, 20.000], ["M9", 142.000, 22.000], ["M9", 160.000, 8.000], ["M9", 160.000, 10.000], ["M9", 160.000, 12.000], ["M9", 160.000, 14.000], ["M9", 160.000, 16.000], ["M9", 160.000, 18.000], ["M9", 160.000, 20.000], ["M9", 160.000, 22.000], ["M9", 166.000, 8.000], ["M9", 166.000, 10.000], ["M9", 166.000, 12.000], ["M9", 166.000, 14.000], ["M9", 166.000, 16.000], ["M9", 166.000, 18.000], ["M9", 166.000, 20.000], ["M9", 166.000, 22.000], ["M9", 172.000, 8.000], ["M9", 172.000, 10.000], ["M9", 172.000, 12.000], ["M9", 172.000, 14.000], ["M9", 172.000, 16.000], ["M9", 172.000, 18.000], ["M9", 172.000, 20.000], ["M9", 172.000, 22.000], ["M9", 190.000, 8.000], ["M9", 190.000, 10.000], ["M9", 190.000, 12.000], ["M9", 190.000, 14.000], ["M9", 190.000, 16.000], ["M9", 190.000, 18.000], ["M9", 190.000, 20.000], ["M9", 190.000, 22.000], ["M9", 196.000, 8.000], ["M9", 196.000, 10.000], ["M9", 196.000, 12.000], ["M9", 196.000, 14.000], ["M9", 196.000, 16.000], ["M9", 196.000, 18.000], ["M9", 196.000, 20.000], ["M9", 196.000, 22.000], ["M9", 202.000, 8.000], ["M9", 202.000, 10.000], ["M9", 202.000, 12.000], ["M9", 202.000, 14.000], ["M9", 202.000, 16.000], ["M9", 202.000, 18.000], ["M9", 202.000, 20.000], ["M9", 202.000, 22.000], ["M9", 220.000, 8.000], ["M9", 220.000, 10.000], ["M9", 220.000, 12.000], ["M9", 220.000, 14.000], ["M9", 220.000, 16.000], ["M9", 220.000, 18.000], ["M9", 220.000, 20.000], ["M9", 220.000, 22.000], ["M9", 10.000, 68.000], ["M9", 10.000, 70.000], ["M9", 10.000, 72.000], ["M9", 10.000, 74.000], ["M9", 10.000, 76.000], ["M9", 10.000, 78.000], ["M9", 10.000, 80.000], ["M9", 10.000, 82.000], ["M9", 16.000, 68.000], ["M9", 16.000, 70.000], ["M9", 16.000, 72.000], ["M9", 16.000, 74.000], ["M9", 16.000, 76.000], ["M9", 16.000, 78.000], ["M9", 16.000, 80.000], ["M9", 16.000, 82.000], ["M9", 22.000, 68.000], ["M9", 22.000, 70.000], ["M9", 22.000, 72.000], ["M9", 22.000, 74.000], ["M9", 22.000, 76.000], ["M9", 22.000, 78.000], ["M9", 22.000, 80.000], ["M9", 22.000, 82.000], ["M9", 40.000, 68.000], ["M9", 40.000, 70.000], ["M9", 40.000, 72.000], ["M9", 40.000, 74.000], ["M9", 40.000, 76.000], ["M9", 40.000, 78.000], ["M9", 40.000, 80.000], ["M9", 40.000, 82.000], ["M9", 46.000, 68.000], ["M9", 46.000, 70.000], ["M9", 46.000, 72.000], ["M9", 46.000, 74.000], ["M9", 46.000, 76.000], ["M9", 46.000, 78.000], ["M9", 46.000, 80.000], ["M9", 46.000, 82.000], ["M9", 52.000, 68.000], ["M9", 52.000, 70.000], ["M9", 52.000, 72.000], ["M9", 52.000, 74.000], ["M9", 52.000, 76.000], ["M9", 52.000, 78.000], ["M9", 52.000, 80.000], ["M9", 52.000, 82.000], ["M9", 70.000, 68.000], ["M9", 70.000, 70.000], ["M9", 70.000, 72.000], ["M9", 70.000, 74.000], ["M9", 70.000, 76.000], ["M9", 70.000, 78.000], ["M9", 70.000, 80.000], ["M9", 70.000, 82.000], ["M9", 76.000, 68.000], ["M9", 76.000, 70.000], ["M9", 76.000, 72.000], ["M9", 76.000, 74.000], ["M9", 76.000, 76.000], ["M9", 76.000, 78.000], ["M9", 76.000, 80.000], ["M9", 76.000, 82.000], ["M9", 82.000, 68.000], ["M9", 82.000, 70.000], ["M9", 82.000, 72.000], ["M9", 82.000, 74.000], ["M9", 82.000, 76.000], ["M9", 82.000, 78.000], ["M9", 82.000, 80.000], ["M9", 82.000, 82.000], ["M9", 100.000, 68.000], ["M9", 100.000, 70.000], ["M9", 100.000, 72.000], ["M9", 100.000, 74.000], ["M9", 100.000, 76.000], ["M9", 100.000, 78.000], ["M9", 100.000, 80.000], ["M9", 100.000, 82.000], ["M9", 106.000, 68.000], ["M9", 106.000, 70.000], ["M9", 106.000, 72.000], ["M9", 106.000, 74.000], ["M9", 106.000, 76.000], ["M9", 106.000, 78.000], ["M9", 106.000, 80.000], ["M9", 106.000, 82.000], ["M9", 112.000, 68.000], ["M9", 112.000, 70.000], ["M9", 112.000, 72.000], ["M9", 112.000, 74.000], ["M9", 112.000, 76.000], ["M9", 112.000, 78.000], ["M9", 112.000, 80.000], ["M9", 112.000, 82.000], ["M9", 130.000, 68.000], ["M9", 130.000, 70.000], ["M9", 130.000, 72.000], ["M9", 130.000, 74.000], ["M9", 130.000, 76.000], ["M9", 130.000, 78.000], ["M9", 130.000, 80.000], ["M9", 130.000, 82.000], ["M9", 136.000, 68.000], ["M9", 136.000, 70.000], ["M9", 136.000, 72.000], ["M9", 136.000, 74.000], ["M9", 136.000, 76.000], ["M9", 136.000, 78.000], ["M9", 136.000, 80.000], ["M9", 136.000, 82.000], ["M9", 142.000, 68.000], ["M9", 142.000, 70.000], ["M9", 142.000, 72.000], ["M9", 142.000, 74.000], ["M9", 142.000, 76.000], ["M9", 142.000, 78.000], ["M9", 142.000, 80.000], ["M9", 142.000, 82.000], ["M9", 160.000, 68.000], ["M9", 160.000, 70.000], ["M9", 160.000, 72.000], ["M9", 160.000, 74.000], ["M9", 160.000, 76.000], ["M9", 160.000, 78.000], ["M9", 160.000, 80.000], ["M9", 160.000, 82.000], ["M9", 166.000, 68.000], ["M9", 166.000, 70.000], ["M9", 166.000, 72.000], ["M9", 166.000, 74.000], ["M9", 166.000, 76.000], ["M9", 166.000, 78.000], ["M9", 166.000, 80.000], ["M9", 166.000, 82.000], ["M9", 172.000, 68.000], ["M9", 172.000, 70.000], ["M9", 172.000, 72.000], ["M9", 172.000, 74.000], ["M9", 172.000, 76.000], ["M9", 172.000, 78.000], ["M9", 172.000, 80.000], ["M9", 172.000, 82.000], ["M9", 190.000, 68.000], ["M9", 190.000, 70.000], ["M9", 190.000, 72.000], ["M9", 190.000, 74.000], ["M9", 190.000, 76.000], ["M9", 190.000, 78.000], ["M9", 190.000, 80.000], ["M9", 190.000, 82.000], ["M9", 196.000, 68.000], ["M9", 196.000, 70.000], ["M9", 196.000, 72.000], ["M9", 196.000, 74.000], ["M9", 196.000, 76.000], ["M9", 196.000, 78.000], ["M9", 196.000, 80.000], ["M9", 196.000, 82.000], ["M9", 202.000, 68.000], ["M9", 202.000, 70.000], ["M9", 202.000, 72.000], ["M9", 202.000, 74.000], ["M9", 202.000, 76.000], ["M9", 202.000, 78.000], ["M9", 202.000, 80.000], ["M9", 202.000, 82.000], ["M9", 220.000, 68.000], ["M9", 220.000, 70.000], ["M9", 220.000, 72.000], ["M9", 220.000, 74.000], ["M9", 220.000, 76.000], ["M9", 220.000, 78.000], ["M9", 220.000, 80.000], ["M9", 220.000, 82.000], ["M9", 10.000, 128.000], ["M9", 10.000, 130.000], ["M9", 10.000, 132.000], ["M9", 10.000, 134.000], ["M9", 10.000, 136.000], ["M9", 10.000, 138.000], ["M9", 10.000, 140.000], ["M9", 10.000, 142.000], ["M9", 16.000, 128.000], ["M9", 16.000, 130.000], ["M9", 16.000, 132.000], ["M9", 16.000, 134.000], ["M9", 16.000, 136.000], ["M9", 16.000, 138.000], ["M9", 16.000, 140.000], ["M9", 16.000, 142.000], ["M9", 22.000, 128.000], ["M9", 22.000, 130.000], ["M9", 22.000, 132.000], ["M9", 22.000, 134.000], ["M9", 22.000, 136.000], ["M9", 22.000, 138.000], ["M9", 22.000, 140.000], ["M9", 22.000, 142.000], ["M9", 40.000, 128.000], ["M9", 40.000, 130.000], ["M9", 40.000, 132.000], ["M9", 40.000, 134.000], ["M9", 40.000, 136.000], ["M9", 40.000, 138.000], ["M9", 40.000, 140.000], ["M9", 40.000, 142.000], ["M9", 46.000, 128.000], ["M9", 46.000, 130.000], ["M9", 46.000, 132.000], ["M9", 46.000, 134.000], ["M9", 46.000, 136.000], ["M9", 46.000, 138.000], ["M9", 46.000, 140.000], ["M9", 46.000, 142.000], ["M9", 52.000, 128.000], ["M9", 52.000, 130.000], ["M9", 52.000, 132.000], ["M9", 52.000, 134.000], ["M9", 52.000, 136.000], ["M9", 52.000, 138.000], ["M9", 52.000, 140.000], ["M9", 52.000, 142.000], ["M9", 70.000, 128.000], ["M9", 70.000, 130.000], ["M9", 70.000, 132.000], ["M9", 70.000, 134.000], ["M9", 70.000, 136.000], ["M9", 70.000, 138.000], ["M9", 70.000, 140.000], ["M9", 70.000, 142.000], ["M9", 76.000, 128.000], ["M9", 76.000, 130.000], ["M9", 76.000, 132.000], ["M9", 76.000, 134.000], ["M9", 76.000, 136.000], ["M9", 76.000, 138.000], ["M9", 76.000, 140.000], ["M9", 76.000, 142.000], ["M9", 82.000, 128.000], ["M9", 82.000, 130.000], ["M9", 82.000, 132.000], ["M9", 82.000, 134.000], ["M9", 82.000, 136.000], ["M9", 82.000, 138.000], ["M9", 82.000, 140.000], ["M9", 82.000, 142.000], ["M9", 100.000, 128.000], ["M9", 100.000, 130.000], ["M9", 100.000, 132.000], ["M9", 100.000, 134.000], ["M9", 100.000, 136.000], ["M9", 100.000, 138.000], ["M9", 100.000, 140.000], ["M9", 100.000, 142.000], ["M9", 106.000, 128.000], ["M9", 106.000, 130.000], ["M9", 106.000, 132.000], ["M9", 106.000, 134.000], ["M9", 106.000, 136.000], ["M9", 106.000, 138.000], ["M9", 106.000, 140.000], ["M9", 106.000, 142.000], ["M9", 112.000, 128.000], ["M9", 112.000, 130.000], ["M9", 112.000, 132.000], ["M9", 112.000, 134.000], ["M9", 112.000, 136.000], ["M9", 112.000, 138.000], ["M9", 112.000, 140.000], ["M9", 112.000, 142.000], ["M9", 130.000, 128.000], ["M9", 130.000, 130.000], ["M9", 130.000, 132.000], ["M9", 130.000, 134.000], ["M9", 130.000, 136.000], ["M9", 130.000, 138.000], ["M9", 130.000, 140.000], ["M9", 130.000, 142.000], ["M9", 136.000, 128.000], ["M9", 136.000, 130.000], ["M9", 136.000, 132.000], ["M9", 136.000, 134.000], ["M9", 136.000, 136.000], ["M9", 136.000, 138.000], ["M9", 136.000, 140.000], ["M9", 136.000, 142.000], ["M9", 142.000, 128.000], ["M9", 142.000, 130.000], ["M9", 142.000, 132.000], ["M9", 142.000, 134.000], ["M9", 142.000, 136.000], ["M9", 142.000, 138.000], ["M9", 142.000, 140.000], ["M9", 142.000, 142.000], ["M9", 160.000, 128.000], ["M9", 160.000, 130.000], ["M9", 160.000, 132.000], ["M9", 160.000, 134.000], ["M9", 160.000, 136.000], ["M9", 160.000, 138.000], ["M9", 160.000, 140.000], ["M9", 160.000, 142.000], ["M9", 166.000, 128.000], ["M9", 166.000, 130.000], ["M9", 166.000, 132.000], ["M9", 166.000, 134.000], ["M9", 166.000, 136.000], ["M9", 166.000, 138.000], ["M9", 166.000, 140.000], ["M9", 166.000, 142.000], ["M9", 172.000, 128.000], ["M9", 172.000, 130.000], ["M9", 172.000, 132.000], ["M9", 172.000, 134.000], ["M9", 172.000, 136.000], ["M9", 172.000, 138.000], ["M9", 172.000, 140.000], ["M9", 172.000, 142.000], ["M9", 190.000, 128.000], ["M9", 190.000, 130.000], ["M9", 190.000, 132.000], ["M9", 190.000, 134.000], ["M9", 190.000, 136.000], ["M9", 190.000, 138.000], ["M9", 190.000, 140.000], ["M9", 190.000, 142.000], ["M9", 196.000, 128.000], ["M9", 196.000, 130.000], ["M9", 196.000, 132.000], ["M9", 196.000, 134.000], ["M9", 196.000, 136.000], ["M9", 196.000, 138.000], ["M9", 196.000, 140.000], ["M9", 196.000, 142.000], ["M9", 202.000, 128.000], ["M9", 202.000, 130.000], ["M9", 202.000, 132.000], ["M9", 202.000, 134.000], ["M9", 202.000, 136.000], ["M9", 202.000, 138.000], ["M9", 202.000, 140.000], ["M9", 202.000, 142.000], ["M9", 220.000, 128.000], ["M9", 220.000, 130.000], ["M9", 220.000, 132.000], ["M9", 220.000, 134.000], ["M9", 220.000, 136.000], ["M9", 220.000, 138.000], ["M9", 220.000, 140.000], ["M9", 220.000, 142.000], ["M9", 10.000, 188.000], ["M9", 10.000, 190.000], ["M9", 10.000, 192.000], ["M9", 10.000, 194.000], ["M9", 16.000, 188.000], ["M9", 16.000, 190.000], ["M9", 16.000, 192.000], ["M9", 16.000, 194.000], ["M9", 22.000, 188.000], ["M9", 22.000, 190.000], ["M9", 22.000, 192.000], ["M9", 22.000, 194.000], ["M9", 40.000, 188.000], ["M9", 40.000, 190.000], ["M9", 40.000, 192.000], ["M9", 40.000, 194.000], ["M9", 46.000, 188.000], ["M9", 46.000, 190.000], ["M9", 46.000, 192.000], ["M9", 46.000, 194.000], ["M9", 52.000, 188.000], ["M9", 52.000, 190.000], ["M9", 52.000, 192.000], ["M9", 52.000, 194.000], ["M9", 70.000, 188.000], ["M9", 70.000, 190.000], ["M9", 70.000, 192.000], ["M9", 70.000, 194.000], ["M9", 76.000, 188.000], ["M9", 76.000, 190.000], ["M9", 76.000, 192.000], ["M9", 76.000, 194.000], ["M9", 82.000, 188.000], ["M9", 82.000, 190.000], ["M9", 82.000, 192.000], ["M9", 82.000, 194.000], ["M9", 100.000, 188.000], ["M9", 100.000, 190.000], ["M9", 100.000, 192.000], ["M9", 100.000, 194.000], ["M9", 106.000, 188.000], ["M9", 106.000, 190.000], ["M9", 106.000, 192.000], ["M9", 106.000, 194.000], ["M9", 112.000, 188.000], ["M9", 112.000, 190.000], ["M9", 112.000, 192.000], ["M9", 112.000, 194.000], ["M9", 130.000, 188.000], ["M9", 130.000, 190.000], ["M9", 130.000, 192.000], ["M9", 130.000, 194.000], ["M9", 136.000, 188.000], ["M9", 136.000, 190.000], ["M9", 136.000, 192.000], ["M9", 136.000, 194.000], ["M9", 142.000, 188.000], ["M9", 142.000, 190.000], ["M9", 142.000, 192.000], ["M9", 142.000, 194.000], ["M9", 160.000, 188.000], ["M9", 160.000, 190.000], ["M9", 160.000, 192.000], ["M9", 160.000, 194.000], ["M9", 166.000, 188.000], ["M9", 166.000, 190.000], ["M9", 166.000, 192.000], ["M9", 166.000, 194.000], ["M9", 172.000, 188.000], ["M9", 172.000, 190.000], ["M9", 172.000, 192.000], ["M9", 172.000, 194.000], ["M9", 190.000, 188.000], ["M9", 190.000, 190.000], ["M9", 190.000, 192.000], ["M9", 190.000, 194.000], ["M9", 196.000, 188.000], ["M9", 196.000, 190.000], ["M9", 196.000, 192.000], ["M9", 196.000, 194.000], ["M9", 202.000, 188.000], ["M9", 202.000, 190.000], ["M9", 202.000, 192.000], ["M9", 202.000, 194.000], ["M9", 220.000, 188.000], ["M9", 220.000, 190.000], ["M9", 220.000, 192.000], ["M9", 220.000, 194.000]]
sources.VSS = [["M9", 7.000, 38.000], ["M9", 7.000, 40.000], ["M9", 7.000, 42.000], ["M9", 7.000, 44.000], ["M9", 7.000, 46.000], ["M9", 7.000, 48.000], ["M9", 7.000, 50.000], ["M9", 7.000, 52.000], ["M9", 13.000, 38.000], ["M9", 13.000, 40.000], ["M9", 13.000, 42.000], ["M9", 13.000, 44.000], ["M9", 13.000, 46.000], ["M9", 13.000, 48.000], ["M9", 13.000, 50.000], ["M9", 13.000, 52.000], ["M9", 19.000, 38.000], ["M9", 19.000, 40.000], ["M9", 19.000, 42.000], ["M9", 19.000, 44.000], ["M9", 19.000, 46.000], ["M9", 19.000, 48.000], ["M9", 19.000, 50.000], ["M9", 19.000, 52.000], ["M9", 37.000, 38.000], ["M9", 37.000, 40.000], ["M9", 37.000, 42.000], ["M9", 37.000, 44.000], ["M9", 37.000, 46.000], ["M9", 37.000, 48.000], ["M9", 37.000, 50.000], ["M9", 37.000, 52.000], ["M9", 43.000, 38.000], ["M9", 43.000, 40.000], ["M9", 43.000, 42.000], ["M9", 43.000, 44.000], ["M9", 43.000, 46.000], ["M9", 43.000, 48.000], ["M9", 43.000, 50.000], ["M9", 43.000, 52.000], ["M9", 49.000, 38.000], ["M9", 49.000, 40.000], ["M9", 49.000, 42.000], ["M9", 49.000, 44.000], ["M9", 49.000, 46.000], ["M9", 49.000, 48.000], ["M9", 49.000, 50.000], ["M9", 49.000, 52.000], ["M9", 67.000, 38.000], ["M9", 67.000, 40.000], ["M9", 67.000, 42.000], ["M9", 67.000, 44.000], ["M9", 67.000, 46.000], ["M9", 67.000, 48.000], ["M9", 67.000, 50.000], ["M9", 67.000, 52.000], ["M9", 73.000, 38.000], ["M9", 73.000, 40.000], ["M9", 73.000, 42.000], ["M9", 73.000, 44.000], ["M9", 73.000, 46.000], ["M9", 73.000, 48.000], ["M9", 73.000, 50.000], ["M9", 73.000, 52.000], ["M9", 79.000, 38.000], ["M9", 79.000, 40.000], ["M9", 79.000, 42.000], ["M9", 79.000, 44.000], ["M9", 79.000, 46.000], ["M9", 79.000, 48.000], ["M9", 79.000, 50.000], ["M9", 79.000, 52.000], ["M9", 97.000, 38.000], ["M9", 97.000, 40.000], ["M9", 97.000, 42.000], ["M9", 97.000, 44.000], ["M9", 97.000, 46.000], ["M9", 97.000, 48.000], ["M9", 97.000, 50.000], ["M9", 97.000, 52.000], ["M9", 103.000, 38.000], ["M9", 103.000, 40.000], ["M9", 103.000, 42.000], ["M9", 103.000, 44.000], ["M9", 103.000, 46.000], ["M9", 103.000, 48.000], ["M9", 103.000, 50.000], ["M9", 103.000, 52.000], ["M9", 109.000, 38.000], ["M9", 109.000, 40.000], ["M9", 109.000, 42.000], ["M9", 109.000, 44.000], ["M9", 109.000, 46.000], ["M9", 109.000, 48.000], ["M9", 109.000, 50.000], ["M9", 109.000, 52.000], ["M9", 127.000, 38.000], ["M9", 127.000, 40.000], ["M9", 127.000, 42.000], ["M9", 127.000, 44.000], ["M9", 127.000, 46.000], ["M9", 127.000, 48.000], ["M9", 127.000, 50.000], ["M9", 127.000, 52.000], ["M9", 133.000, 38.000], ["M9", 133.000, 40.000], ["M9", 133.000, 42.000], ["M9", 133.000, 44.000], ["M9", 133.000, 46.000], ["M9", 133.000, 48.000], ["M9", 133.000, 50.000], ["M9", 133.000, 52.000], ["M9", 139.000, 38.000], ["M9", 139.000, 40.000], ["M9", 139.000, 42.000], ["M9", 139.000, 44.000], ["M9", 139.000, 46.000], ["M9", 139.000, 48.000], ["M9", 139.000, 50.000], ["M9", 139.000, 52.000], ["M9", 157.000, 38.000], ["M9", 157.000, 40.000], ["M9", 157.000, 42.000], ["M9", 157.000, 44.000], ["M9", 157.000, 46.000], ["M9", 157.000, 48.000], ["M9", 157.000, 50.000], ["M9", 157.000, 52.000], ["M9", 163.000, 38.000], ["M9", 163.000, 40.000], ["M9", 163.000, 42.000], ["M9", 163.000, 44.000], ["M9", 163.000, 46.000], ["M9", 163.000, 48.000], ["M9", 163.000, 50.000], ["M9", 163.000, 52.000], ["M9", 169.000, 38.000], ["M9", 169.000, 40.000], ["M9", 169.000, 42.000], ["M9", 169.000, 44.000], ["M9", 169.000, 46.000], ["M9", 169.000, 48.000], ["M9", 169.000, 50.000], ["M9", 169.000, 52.000], ["M9", 187.000, 38.000], ["M9", 187.000, 40.000], ["M9", 187.000, 42.000], ["M9", 187.000, 44.000], ["M9", 187.000, 46.000], ["M9", 187.000, 48.000], ["M9", 187.000, 50.000], ["M9", 187.000, 52.000], ["M9", 193.000, 38.000], ["M9", 193.000, 40.000], ["M9", 193.000, 42.000], ["M9", 193.000, 44.000], ["M9", 193.000, 46.000], ["M9", 193.000, 48.000], ["M9", 193.000, 50.000], ["M9", 193.000, 52.000], ["M9", 199.000, 38.000], ["M9", 199.000, 40.000], ["M9", 199.000, 42.000], ["M9", 199.000, 44.000], ["M9", 199.000, 46.000], ["M9", 199.000, 48.000], ["M9", 199.000, 50.000], ["M9", 199.000, 52.000], ["M9", 217.000, 38.000], ["M9", 217.000, 40.000], ["M9", 217.000, 42.000], ["M9", 217.000, 44.000], ["M9", 217.000, 46.000], ["M9", 217.000, 48.000], ["M9", 217.000, 50.000], ["M9", 217.000, 52.000], ["M9", 223.000, 38.000], ["M9", 223.000, 40.000], ["M9", 223.000, 42.000], ["M9", 223.000, 44.000], ["M9", 223.000, 46.000], ["M9", 223.000, 48.000], ["M9", 223.000, 50.000], ["M9", 223.000, 52.000], ["M9", 7.000, 98.000], ["M9", 7.000, 100.000], ["M9", 7.000, 102.000], ["M9", 7.000, 104.000], ["M9", 7.000, 106.000], ["M9", 7.000, 108.000], ["M9", 7.000, 110.000], ["M9", 7.000, 112.000], ["M9", 13.000, 98.000], ["M9", 13.000, 100.000], ["M9", 13.000, 102.000], ["M9", 13.000, 104.000], ["M9", 13.000, 106.000], ["M9", 13.000, 108.000], ["M9", 13.000, 110.000], ["M9", 13.000, 112.000], ["M9", 19.000, 98.000], ["M9", 19.000, 100.000], ["M9", 19.000, 102.000], ["M9", 19.000, 104.000], ["M9", 19.000, 106.000], ["M9", 19.000, 108.000], ["M9", 19.000, 110.000], ["M9", 19.000, 112.000], ["M9", 37.000, 98.000], ["M9", 37.000, 100.000], ["M9", 37.000, 102.000], ["M9", 37.000, 104.000], ["M9", 37.000, 106.000], ["M9", 37.000, 108.000], ["M9", 37.000, 110.000], ["M9", 37.000, 112.000], ["M9", 43.000, 98.000], ["M9", 43.000, 100.000], ["M9", 43.000, 102.000], ["M9", 43.000, 104.000], ["M9", 43.000, 106.000], ["M9", 43.000, 108.000], ["M9", 43.000, 110.000], ["M9", 43.000, 112.000], ["M9", 49.000, 98.000], ["M9", 49.000, 100.000], ["M9", 49.000, 102.000], ["M9", 49.000, 104.000], ["M9", 49.000, 106.000], ["M9", 49.000, 108.000], ["M9", 49.000, 110.000], ["M9", 49.000, 112.000], ["M9", 67.000, 98.000], ["M9", 67.000, 100.000], ["M9", 67.000, 102.000], ["M9", 67.000, 104.000], ["M9", 67.000, 106.000], ["M9", 67.000, 108.000], ["M9", 67.000, 110.000], ["M9", 67.000, 112.000], ["M9", 73.000, 98.000], ["M9", 73.000, 100.000], ["M9", 73.000, 102.000], ["M9", 73.000, 104.000], ["M9", 73.000, 106.000], ["M9", 73.000, 108.000], ["M9", 73.000, 110.000], ["M9", 73.000, 112.000], ["M9", 79.000, 98.000], ["M9", 79.000, 100.000], ["M9", 79.000, 102.000], ["M9", 79.000, 104.000], ["M9", 79.000, 106.000], ["M9", 79.000, 108.000], ["M9", 79.000, 110.000], ["M9", 79.000, 112.000], ["M9", 97.000, 98.000], ["M9", 97.000, 100.000], ["M9", 97.000, 102.000], ["M9", 97.000, 104.000], ["M9", 97.000, 106.000], ["M9", 97.000, 108.000], ["M9", 97.000, 110.000], ["M9", 97.000, 112.000], ["M9", 103.000, 98.000], ["M9", 103.000, 100.000], ["M9", 103.000, 102.000], ["M9", 103.000, 104.000], ["M9", 103.000, 106.000], ["M9", 103.000, 108.000], ["M9", 103.000, 110.000], ["M9", 103.000, 112.000], ["M9", 109.000, 98.000], ["M9", 109.000, 100.000], ["M9", 109.000, 102.000], ["M9", 109.000, 104.000], ["M9", 109.000, 106.000], ["M9", 109.000, 108.000], ["M9", 109.000, 110.000], ["M9", 109.000, 112.000], ["M9", 127.000, 98.000], ["M9", 127.000, 100.000], ["M9", 127.000, 102.000], ["M9", 127.000, 104.000], ["M9", 127.000, 106.000], ["M9", 127.000, 108.000], ["M9", 127.000, 110.000], ["M9", 127.000, 112.000], ["M9", 133.000, 98.000], ["M9", 133.000, 100.000], ["M9", 133.000, 102.000], ["M9", 133.000, 104.000], ["M9", 133.000, 106.000], ["M9", 133.000, 108.000], ["M9", 133.000, 110.000], ["M9", 133.000, 112.000], ["M9", 139.000, 98.000], ["M9", 139.000, 100.000], ["M9", 139.000, 102.000], ["M9", 139.000, 104.000], ["M9", 139.000, 106.000], ["M9", 139.000, 108.000], ["M9", 139.000, 110.000], ["M9", 139.000, 112.000], ["M9", 157.000, 98.000], ["M9", 157.000, 100.000], ["M9", 157.000, 102.000], ["M9", 157.000, 104.000], ["M9", 157.000, 106.000], ["M9", 157.000, 108.000], ["M9", 157.000, 110.000], ["M9", 157.000, 112.000], ["M9", 163.000, 98.000], ["M9", 163.000, 100.000], ["M9", 163.000, 102.000], ["M9", 163.000, 104.000], ["M9", 163.000, 106.000], ["M9", 163.000, 108.000], ["M9", 163.000, 110.000], ["M9", 163.000, 112.000], ["M9", 169.000, 98.000], ["M9", 169.000, 100.000], ["M9", 169.000, 102.000], ["M9", 169.000, 104.000], ["M9", 169.000, 106.000], ["M9", 169.000, 108.000], ["M9", 169.000, 110.000], ["M9", 169.000, 112.000], ["M9", 187.000, 98.000], ["M9", 187.000, 100.000], ["M9", 187.000, 102.000], ["M9", 187.000, 104.000], ["M9", 187.000, 106.000], ["M9", 187.000, 108.000], ["M9", 187.000, 110.000], ["M9", 187.000, 112.000], ["M9", 193.000, 98.000], ["M9", 193.000, 100.000], ["M9", 193.000, 102.000], ["M9", 193.000, 104.000], ["M9", 193.000, 106.000], ["M9", 193.000, 108.000], ["M9", 193.000, 110.000], ["M9", 193.000, 112.000], ["M9", 199.000, 98.000], ["M9", 199.000, 100.000], ["M9", 199.000, 102.000], ["M9", 199.000, 104.000], ["M9", 199.000, 106.000], ["M9", 199.000, 108.000], ["M9", 199.000, 110.000], ["M9", 199.000, 112.000], ["M9", 217.000, 98.000], ["M9", 217.000, 100.000], ["M9", 217.000, 102.000], ["M9", 217.000, 104.000], ["M9", 217.000, 106.000], ["M9", 217.000, 108.000], ["M9", 217.000, 110.000], ["M9", 217.000, 112.000], ["M9", 223.000, 98.000], ["M9", 223.000, 100.000], ["M9", 223.000, 102.000], ["M9", 223.000, 104.000], ["M9", 223.000, 106.000], ["M9", 223.000, 108.000], ["M9", 223.000, 110.000], ["M9", 223.000, 112.000], ["M9", 7.000, 158.000], ["M9", 7.000, 160.000], ["M9", 7.000, 162.000], ["M9", 7.000, 164.000], ["M9", 7.000, 166.000], ["M9", 7.000, 168.000], ["M9", 7.000, 170.000], ["M9", 7.000, 172.000], ["M9", 13.000, 158.000], ["M9", 13.000, 160.000], ["M9", 13.000, 162.000], ["M9", 13.000, 164.000], ["M9", 13.000, 166.000], ["M9", 13.000, 168.000], ["M9", 13.000, 170.000], ["M9", 13.000, 172.000], ["M9", 19.000, 158.000], ["M9", 19.000, 160.000], ["M9", 19.000, 162.000], ["M9", 19.000, 164.000], ["M9", 19.000, 166.000], ["M9", 19.000, 168.000], ["M9", 19.000, 170.000], ["M9", 19.000, 172.000], ["M9", 37.000, 158.000], ["M9", 37.000, 160.000], ["M9", 37.000, 162.000], ["M9", 37.000, 164.000], ["M9", 37.000, 166.000], ["M9", 37.000, 168.000], ["M9", 37.000, 170.000], ["M9", 37.000, 172.000], ["M9", 43.000, 158.000], ["M9", 43.000, 160.000], ["M9", 43.000, 162.000], ["M9", 43.000, 164.000], ["M9", 43.000, 166.000], ["M9", 43.000, 168.000], ["M9", 43.000, 170.000], ["M9", 43.000, 172.000], ["M9", 49.000, 158.000], ["M9", 49.000, 160.000], ["M9", 49.000, 162.000], ["M9", 49.000, 164.000], ["M9", 49.000, 166.000], ["M9", 49.000, 168.000], ["M9", 49.000, 170.000], ["M9", 49.000, 172.000], ["M9", 67.000, 158.000], ["M9", 67.000, 160.000], ["M9", 67.000, 162.000], ["M9", 67.000, 164.000], ["M9", 67.000, 166.000], ["M9", 67.000, 168.000], ["M9", 67.000, 170.000], ["M9", 67.000, 172.000], ["M9", 73.000, 158.000], ["M9", 73.000, 160.000], ["M9", 73.000, 162.000], ["M9", 73.000, 164.000], ["M9", 73.000, 166.000], ["M9", 73.000, 168.000], ["M9", 73.000, 170.000], ["M9", 73.000, 172.000], ["M9", 79.000, 158.000], ["M9", 79.000, 160.000], ["M9", 79.000, 162.000], ["M9", 79.000, 164.000], ["M9", 79.000, 166.000], ["M9", 79.000, 168.000], ["M9", 79.000, 170.000], ["M9", 79.000, 172.000], ["M9", 97.000, 158.000], ["M9", 97.000, 160.000], ["M9", 97.000, 162.000], ["M9", 97.000, 164.000], ["M9", 97.000, 166.000], ["M9", 97.000, 168.000], ["M9", 97.000, 170.000], ["M9", 97.000, 172.000], ["M9", 103.000, 158.000], ["M9", 103.000, 160.000], ["M9", 103.000, 162.000], ["M9", 103.000, 164.000], ["M9", 103.000, 166.000], ["M9", 103.000, 168.000], ["M9", 103.000, 170.000], ["M9", 103.000, 172.000], ["M9", 109.000, 158.000], ["M9", 109.000, 160.000], ["M9", 109.000, 162.000], ["M9", 109.000, 164.000], ["M9", 109.000, 166.000], ["M9", 109.000, 168.000], ["M9", 109.000, 170.000], ["M9", 109.000, 172.000], ["M9", 127.000, 158.000], ["M9", 127.000, 160.000], ["M9", 127.000, 162.000], ["M9", 127.000, 164.000], ["M9", 127.000, 166.000], ["M9", 127.000, 168.000], ["M9", 127.000, 170.000], ["M9", 127.000, 172.000], ["M9", 133.000, 158.000], ["M9", 133.000, 160.000], ["M9", 133.000, 162.000], ["M9", 133.000, 164.000], ["M9", 133.000, 166.000], ["M9", 133.000, 168.000], ["M9", 133.000, 170.000], ["M9", 133.000, 172.000], ["M9", 139.000, 158.000], ["M9", 139.000, 160.000], ["M9", 139.000, 162.000], ["M9", 139.000, 164.000], ["M9", 139.000, 166.000], ["M9", 139.000, 168.000], ["M9", 139.000, 170.000], ["M9", 139.000, 172.000], ["M9", 157.000, 158.000], ["M9", 157.000, 160.000], ["M9", 157.000, 162.000], ["M9", 157.000, 164.000], ["M9", 157.000, 166.000], ["M9", 157.000, 168.000], ["M9", 157.000, 170.000], ["M9", 157.000, 172.000], ["M9", 163.000, 158.000], ["M9", 163.000, 160.000], ["M9", 163.000, 162.000], ["M9", 163.000, 164.000], ["M9", 163.000, 166.000], ["M9", 163.000, 168.000], ["M9", 163.000, 170.000], ["M9", 163.000, 172.000], ["M9", 169.000, 158.000], ["M9", 169.000, 160.000], ["M9", 169.000, 162.000], ["M9", 169.000, 164.000], ["M9", 169.000, 166.000], ["M9", 169.000, 168.000], ["M9", 169.000, 170.000], ["M9", 169.000, 172.000], ["M9", 187.000, 158.000], ["M9", 187.000, 160.000], ["M9", 187.000, 162.000], ["M9", 187.000, 164.000], ["M9", 187.000, 166.000], ["M9", 187.000, 168.000], ["M9", 187.000, 170.000], ["M9", 187.000, 172.000], ["M9", 193.000, 158.000], ["M9", 193.000, 160.000], ["M9", 193.000, 162.000], ["M9", 193.000, 164.000], ["M9", 193.000, 166.000], ["M9", 193.000, 168.000], ["M9", 193.000, 170.000], ["M9", 193.000, 172.000], ["M9", 199.000, 158.000], ["M9", 199.000, 160.000], ["M9", 199.000, 162.000], ["M9", 199.000, 164.000], ["M9", 199.000, 166.000], ["M9", 199.000, 168.000], ["M9", 199.000, 170.000], ["M9", 199.000, 172.000], ["M9", 217.000, 158.000], ["M9", 217.000, 160.000], ["M9", 217.000, 162.000], ["M9", 217.000, 164.000], ["M9", 217.000, 166.000], ["M9", 217.000, 168.000], ["M9", 217.000, 170.000], ["M9", 217.000, 172.000], ["M9", 223.000, 158.000], ["M9", 223.000, 160.000], ["M9", 223.000, 162.000], ["M9", 223.000, 164.000], ["M9", 223.000, 166.000], ["M9", 223.000, 168.000], ["M9", 223.000, 170.000], ["M9", 223.000, 172.000]]
