# WHIPCORD-RDP

WHIPCORD-RDP is the HBM4 read data path for two channels (four pseudo-channels) in ASAP7 at
1.0625 GHz. Each pseudo-channel partition `rdp_pc` captures the PHY's 42 deserialized lanes on the
forwarded word clock, slips each lane into alignment, steers around one repaired lane, undoes DBI,
checks parity, crosses into `core_clk` through a six-entry Gray-pointer FIFO and corrects the burst
with four (72,64) SEC-DED codes. The top `rdp_top` writes each burst into the reorder slot that
the memory controller named in a tag and returns slots in request order on two 512-bit read ports,
through 16 two-port SRAMs. The block is four hardened copies of `rdp_pc` under `rdp_top`.

![rdp_top routed](runs/images/16_rdp_top_final.png)

![rdp_pc routed](runs/images/12_rdp_pc_final.png)

*The routed block of run 16: four partitions (dark grey) along the PHY edge in the south above
a thin strip of port buffers, the strip with the write-slot FIFOs (purple) and settings registers
(brown), the SRAM row in mirrored pairs, and the order queues (green) and read-port registers
(red) under the north edge. Below it, the
routed partition of run 12: capture flops (red) on the PHY pins in the south, slip (orange), lane
decode (olive), FIFO storage (blue), FIFO read (cyan), ECC (purple, pink) under the north edge.*

## Targets and measured results

"Place" figures use placement parasitics and ideal clocks at SS with 5% derates and the
specification's uncertainty. "Sign-off" figures are from `signoff run` on the routed levels
(extracted parasitics, every mode and corner). Runs are described in runs/; each figure names its
run. The RTL is frozen at commit `a400463`. Run 16 rebuilt both levels under make from an empty
build folder: the partition (`make pc-final pc-views PC_THREADS=8`) came out as run 12's, with the
same Vt swaps and every sign-off figure within tolerance, and the top (`make top-final
TOP_THREADS=12`) from the flow of commit `adfd7ed`, as record 16 describes. Partition figures
name run 12 and hold for run 16; top figures are run 16's.

| Target (specification) | Measured | Run |
|---|---|---|
| sustained return rate of the workload, at least 1,014 Gb/s | 1,024.1 Gb/s | `test=workload`, `signoff run` 10 |
| about 97,000 placed cells | 99,275 (4 x 13,268 + 46,203) before clock trees (04); routed with tree, repair, hold cells and 1,356 port buffers: 116,383 (4 x 15,554 + 54,167), 20% over | 04, 12, 16 |
| rdp_pc timing at sign-off, every mode and corner | SIGNOFF PASS. func: setup +12.1 ps SS (port budget of `scan_out[3]`; register paths +330.8), hold +10.4 SS / +3.0 FF; shift: hold +5.4 SS / +2.2 FF | 12 |
| rdp_top setup within 5% of the period at placement | core_clk +3.4 ps | 04 |
| rdp_top timing at sign-off, every mode and corner | func setup -58.7 ps SS (24 endpoints, SRAM write addresses under write clocks taken 100 ps early), hold -5.5 ps FF in func and shift (8 endpoints, scan hops); all in signoff/pending (run 13: -43.3 ps on 80 endpoints, hold -10.5 ps on 66) | 16 |
| partition utilization at most 56% | 55.70% routed | 12 |
| top utilization at most 52% | 51.0% of the rows (routed) | 16 |
| channels between partitions at most 12 um | 5.94 to 6.37 um; between SRAMs 2.01 to 9.78 um | 16 |
| SLVT at most 35% of cells | 6.2% (rdp_pc, routed: 965 of 15,554), 9.9% (rdp_top, routed: 5,337 of 54,167), 7.9% of the block (`check_physical.py`) | 12, 16 |
| lane arrival spread at most 40 ps | 13.4 / 13.1 ps (late / early) at SS, 11.1 / 9.3 ps at FF (partition alone, `make check-own-partition`); 13.0 to 13.6 ps SS, 9.1 to 11.2 ps FF for each copy under the routed top (`make check-own-block`) | 12, 16 |
| rck skew at most 80 ps within a partition, insertion at most 350 ps | 27.7 ps SS / 24.2 ps FF; insertion 240.4 ps SS / 141.0 ps FF | 12 |
| core_clk skew 80 ps in a partition, 100 ps across the block, insertion 590 ps | 16.3 ps SS in a partition; block 131.9 ps at SS (12,420 flops, 441.6 to 573.5 ps) and 116.2 ps at FF, a miss: 192 flops of the order queues, whose status gates are balanced 50 ps late, land at 530 to 574 ps; insertion 573.5 ps SS (routed, extracted) | 12, 16 |
| static IR drop, partition 0.4%, top 1.6% | partition 0.212% (VDD), 0.153% (VSS); top VSS 1.16% (8.1 mV); top VDD 7.99% (55.9 mV) in the port strip, whose straps lost their M8 feed to the pin-access cut, and 2.21% (15.5 mV) at the east SRAMs elsewhere; VDD pending | 12, 16 |
| DRC, LVS, routing, antenna | partition: 0 DRC, LVS pass, 0 router violations; top: LVS pass, 0 router violations, two via rules in the grid where it meets the partitions' north edges (V7.S.1-2-3, 176 markers; V7.W.1, 28; pending); ASAP7 has no antenna rules | 12, 16 |
| flat timing across the levels (`make check-own-block`) | func SS setup -58.7 ps (25 endpoints), func FF hold -5.5 ps (10); shift passes at SS and FF (hold +22.5 / +3.0 ps); the func-mode scan inputs read -252.8 ps flat against their one-period bound; every net annotated | 16 |
| coverage, 90% of lines and branches | rdp_pc 100% / 100%, rdp_top 99.6% / 99.4% | 10, `make check-function` |
| order-queue head to read port in at most 4 core cycles | at most 1 cycle between returns with `rd_ready` high | `test=reorder` |
| mutants (85% of 30, 70% of 20 in control) | rdp_top 28/30, 19/20; rdp_pc 29/30, 18/20 | whole sign-off runs 12, 13 and 16 |
| no control output unknown after reset (four-state Icarus run) | 21 outputs 0 or 1 in every cycle after release | `make check-four-state` |
| scan shift through every chain | rdp_pc: 8 chains of 486 to 505 flops, 864 bits each, 0 wrong, on the routed netlists of runs 08, 10, 12 and 16; rdp_top: 44 chains up to 710 flops, 0 wrong, on the routed top with the partition (`check_scan_shift.py`, 947 s) | 12, 16 |
| top: clock tree, routing, GDS, IR drop, sign-off | routed (0 router violations after 6 iterations, once the grid's M5 straps were cut back from the partitions' pins), GDS with the partition merged, whole sign-off SIGNOFF OPEN with 25 checks passing, among them lvs, routing, parasitics, clocks, crossings, equiv, gatesim, mutants and power (204.5 mW); open: slack, electrical (slew), ir (VDD) and drc (V7), each in signoff/pending; an earlier whole run failed on rows that no longer failed (record 16) | 16 |

## What is closed and what is open

Closed: the specification (doc/spec.rst) with the interface (doc/interface.rst), the review table
(doc/design_review.rst) and the integration notes (doc/integration.rst); the reference model with
63 tests; the Murphi models of the slot, tag and return protocol (`make model`); the full RTL of
both levels, frozen at `a400463` (later RTL changes need a reason from a report, a review or a
failing test); the testbench with twelve runs that pass at both levels; coverage (in CI) and the
mutant checks at both levels; the four-state Icarus run; the scan shift simulation of every
partition chain; both levels placed on designed floorplans; `signoff run --early` at both levels;
the floorplan checks; the partition to GDS with a whole sign-off run (12, SIGNOFF PASS, 26 checks,
among them drc, lvs, routing, slack in both modes at SS, TT and FF, ir, power, gatesim, equiv, rtl
and crossings) and its own checks (spread, skew, utilization, scan shift), rebuilt under make in
run 16 with the same result (SIGNOFF PASS, 27 checks); the top routed to GDS under make with the
partition merged and a whole sign-off run (16), SIGNOFF OPEN, with the block's own checks
(spread and skew of every copy, utilization, SLVT, channels, flat timing, scan shift of all 44
chains); `make signoff` to rebuild and judge it all.

Open (figures from run 16, flow of commit `adfd7ed`):
- rdp_top sign-off is OPEN (record 16: 25 checks pass; ir, drc, slack and electrical are open);
  every miss stands in signoff/pending with its figure.
  Setup at SS misses by 58.7 ps on 24 endpoints, the SRAM write addresses from the write-slot
  FIFOs' read pointers, since the write clocks are taken 100 ps early by plan; the order-queue
  enables of record 13 now meet. Hold at FF misses by 5.5 ps on 8 scan hops with no cell that a
  Vt swap can slow.
- Block core_clk skew is 131.9 ps at SS against 100 ps (own check): the order queues' status
  gates were balanced 50 ps late to give their enables time, and their flops land up to 574 ps.
  The enables need a register stage or a placement on one side of the SRAM row instead.
- Top IR drop on VDD: 7.99% in the port strip, whose M5 straps were cut back 0.6 um from the
  partitions' pins in detailed route and no longer reach the M8 VDD strap above them, and 2.21%
  at the east SRAMs from the M8/M9 mesh between bump rows 80 um apart for each rail (VSS 1.16%
  passes). The grid stage needs the strap cut, a VDD strap over the strip and more metal between
  the bump rows; the port buffers' supply connection should move to placement.
- Top signal slew: 65 pins over 320 ps at SS behind one BUFx24 with 127 loads (a write-slot
  FIFO's read pointer) and a BUFx5 with 25 loads over 108 um.
- The block is 20% above the 97,000-cell target once routed (116,383 cells with 1,356 port
  buffers), and 2.3% above it before trees even at the smallest deskew window of 4 UI (run 02).
- The partition's core_clk tree is about 80 ps later than planned (281 ps mean at SS against
  220), since it is balanced against the test branch, which runs through the rck tree of 187 ps.
- A buffer ECO on the routed partition crashed the detailed router (exit 139); hold is closed by
  Vt swaps instead (403 RVT cells in run 12). In the top's ECO sessions the timer reads setup
  hundreds of ps off right after a round of swaps (records 13 and 16), not explained.
- Coverage holes that line and branch coverage do not show (toggle coverage of a Verilator build):
  pseudo-channels 0 and 3 never see an rck reset alone, no write-slot FIFO fills to 32 entries,
  the event counters never saturate.

## Use

| Command | What it does |
|---|---|
| `make test` | the CI checks: model tests, lock, design, bench, coverage and goals at both levels, the four-state run, mutants at both levels, the partition flow through placement, `signoff run --early` at both levels and the partition's floorplan check |
| `make model` | the Murphi models of the slot, tag and return protocol (Debian package `rumur`) |
| `make pc-place`, `make pc-cts`, `make pc-route`, `make pc-final` | the partition from RTL through placement, clock trees, routing and GDS |
| `make top-pc-views`, `make top-place`, `make top-congestion` | partition views for the top, the top to a placed database, and its global route read for overflow |
| `make top-cts`, `make top-route`, `make top-final` | the top's clock tree and repair, routing, the Vt-swap ECO stages, fill and GDS with the partition merged |
| `make pc-views` | the partition's LEF and Liberty (one corner a session, from the routed and extracted database, without the SDC's driving cell) |
| `make check-own` | own checks on the final databases: capture spread, clock skew and insertion, utilization, SLVT share, channels, flat timing across the levels |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on each, the own checks and the scan shift and four-state runs, at 8 threads for the partition (`SIGNOFF_PC_THREADS`) and 12 for the top (`SIGNOFF_TOP_THREADS`) |

A stage reruns when the content of its inputs changes. The project needs the `signoff` command
(the project's sign-off), OpenROAD-flow-scripts with ASAP7, Yosys with read_slang, OpenROAD,
Verilator, Python 3 with pytest, and rumur for `make model`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/lib, rtl/pc, rtl/top | wrappers, partition RTL, top RTL |
| tb | testbench and the SRAM model |
| model | reference model, H-matrix and vector generators, Murphi models |
| doc | specification, interface, design review, integration notes |
| flow | SDC and ORFS settings, and our own OpenROAD stages for each level |
| signoff | sign-off configurations and the specification's locked limits |
| scripts | floorplan checks and the layout picture |
| runs | run table and records |
| tests/cases | vectors and bad inputs for the project's own checks |
