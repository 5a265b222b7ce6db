# WHIPCORD-RDP

WHIPCORD-RDP is the HBM4 read data path for two channels (four pseudo-channels) in ASAP7 at
1.0625 GHz. Each pseudo-channel partition `rdp_pc` captures the PHY's 42 deserialized lanes on the
forwarded word clock, slips each lane into alignment, steers around one repaired lane, undoes DBI,
checks parity, crosses into `core_clk` through a six-entry Gray-pointer FIFO and corrects the burst
with four (72,64) SEC-DED codes. The top `rdp_top` writes each burst into the reorder slot that
the memory controller named in a tag and returns slots in request order on two 512-bit read ports,
through 16 two-port SRAMs. The block is four hardened copies of `rdp_pc` under `rdp_top`.

![rdp_top placed](runs/images/04_rdp_top_place.png)

![rdp_pc routed](runs/images/12_rdp_pc_final.png)

*The block after placement (run 04): four partitions along the PHY edge in the south, the strip
with the write-slot FIFOs (purple) and settings registers (brown), the SRAM row in mirrored pairs,
and the order queues (green) and read-port registers (red) under the north edge. Below it, the
routed partition of run 12: capture flops (red) on the PHY pins in the south, slip (orange), lane
decode (olive), FIFO storage (blue), FIFO read (cyan), ECC (purple, pink) under the north edge.*

## Targets and measured results

"Place" figures use placement parasitics and ideal clocks at SS with 5% derates and the
specification's uncertainty. "Sign-off" figures are from `signoff run` on the routed levels
(extracted parasitics, every mode and corner). Runs are described in runs/; each figure names its
run. The RTL is frozen at commit `a400463`. The partition's figures (run 12) come from the flow of
commit `fcdc204`; the top's (run 13) from the flow of commits `bf0e121` and `1a26ec6` and the
sign-off configuration of `35d3fc7`, as record 13 describes.

| Target (specification) | Measured | Run |
|---|---|---|
| sustained return rate of the workload, at least 1,014 Gb/s | 1,024.1 Gb/s | `test=workload`, `signoff run` 10 |
| about 97,000 placed cells | 99,275 (4 x 13,268 + 46,203) before clock trees (04); routed with tree, repair and hold cells: 112,669 (4 x 15,554 + 50,453), 16% over | 04, 12, 13 |
| rdp_pc timing at sign-off, every mode and corner | SIGNOFF PASS. func: setup +12.1 ps SS (port budget of `scan_out[3]`; register paths +330.8), hold +10.4 SS / +3.0 FF; shift: hold +5.4 SS / +2.2 FF | 12 |
| rdp_top setup within 5% of the period at placement | core_clk +3.4 ps | 04 |
| rdp_top timing at sign-off, every mode and corner | func setup -43.3 ps SS (80 endpoints: order-queue and read-port clock-gate enables; the partitions' func-mode scan inputs), hold -10.5 ps FF (66 endpoints, settings to `u_pc3/cfg_slip`); shift hold -10.5 ps FF; all in signoff/pending | 13 |
| partition utilization at most 56% | 55.70% routed | 12 |
| top utilization at most 52% | 51.0% of the rows (routed) | 13 |
| channels between partitions at most 12 um | 5.94 to 6.37 um; between SRAMs 2.01 to 9.78 um | 13 |
| SLVT at most 35% of cells | 6.2% (rdp_pc, routed: 965 of 15,554), 11.0% (rdp_top, routed: 5,540 of 50,453), 8.3% of the block (`check_physical.py`) | 12, 13 |
| lane arrival spread at most 40 ps | 13.4 / 13.1 ps (late / early) at SS, 11.1 / 9.3 ps at FF (partition alone, `make check-own-partition`); 12.4 / 12.2 ps SS, 10.4 / 8.6 ps FF for each copy under the routed top (`make check-own-block`) | 12, 13 |
| rck skew at most 80 ps within a partition, insertion at most 350 ps | 27.7 ps SS / 24.2 ps FF; insertion 240.4 ps SS / 141.0 ps FF | 12 |
| core_clk skew 80 ps in a partition, 100 ps across the block, insertion 590 ps | 16.3 ps SS in a partition; block 95.0 ps at SS (12,420 flops, 439.6 to 534.6 ps), 82.9 ps at FF; insertion 534.6 ps SS (routed, extracted) | 12, 13 |
| static IR drop, partition 0.4%, top 1.6% | partition 0.212% (VDD), 0.153% (VSS); top 5.93% (VDD), 2.19% (VSS), pending | 12, 13 |
| DRC, LVS, routing, antenna | partition: 0 DRC, LVS pass, 0 router violations; top: LVS pass, 0 router violations, two power-grid DRC rules (M6.W.2, V6.S.1-2-3) pending; ASAP7 has no antenna rules | 12, 13 |
| flat timing across the levels (`make check-own-block`) | func SS setup -43.6 ps, func FF hold -19.3 ps (cfg_slip into u_pc3), shift FF hold -3.6 ps; shift SS passes; the func-mode scan inputs read -273 ps flat against their one-period bound | 13 |
| coverage, 90% of lines and branches | rdp_pc 100% / 100%, rdp_top 99.6% / 99.4% | 10, `make check-function` |
| order-queue head to read port in at most 4 core cycles | at most 1 cycle between returns with `rd_ready` high | `test=reorder` |
| mutants (85% of 30, 70% of 20 in control) | rdp_top 28/30, 19/20; rdp_pc 29/30, 18/20 | `signoff run --only mutants`, 12, 13 |
| no control output unknown after reset (four-state Icarus run) | 21 outputs 0 or 1 in every cycle after release | `make check-four-state` |
| scan shift through every chain | rdp_pc: 8 chains of 486 to 505 flops, 864 bits each, 0 wrong, on the routed netlists of runs 08, 10 and 12; rdp_top: 44 chains up to 710 flops, 0 wrong, on the routed top with run 12's partition (`check_scan_shift.py`) | 12, 13 |
| top: clock tree, routing, GDS, IR drop, sign-off | routed (0 router violations after 7 iterations), GDS with run 12's partition merged, whole sign-off SIGNOFF OPEN with 23 checks passing, among them lvs, routing, crossings, structure, equiv, gatesim, mutants, power (200 mW) and levels; open: ir, drc, parasitics, slack, clocks, electrical, each in signoff/pending (record 13) | 13 |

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
and crossings) and its own checks (spread, skew, utilization, scan shift); the top routed to GDS
with the partition merged and a whole sign-off run (13), SIGNOFF OPEN, with the block's own checks (spread and
skew of every copy, utilization, SLVT, channels, flat timing, scan shift of all 44 chains);
`make signoff` to rebuild and judge it all.

Open:
- rdp_top sign-off is OPEN (record 13: 23 checks pass; ir, drc, parasitics, slack, clocks and
  electrical are open); every miss stands in signoff/pending with its figure. Setup at SS misses by 43.3 ps on 80 endpoints, mostly the
  order queues' clock-gate enables, whose logic starts at the write-slot FIFOs south of the SRAM
  row and ends in the order queues north of it (the floorplan puts the row between them), and
  the func-mode scan inputs of the partitions' rck chains under their one-period bound. Hold at
  FF misses by 10.5 ps on the settings paths into u_pc3's cfg_slip pins, which no Vt swap can
  slow and the routed-database buffer ECO cannot reach.
- Top power grid: IR drop 5.93% (VDD) and 2.19% (VSS) against 1.6%, with the drop growing between
  the bump rows, and two DRC rules broken in the grid (M6 straps wider than 640 nm; V6 via arrays
  of the M6-M7 connection closer than 45 nm). The top's grid stage needs redoing, then the top
  from placement.
- Top clock tree: flop clock slew 149.75 ps at TT against 60 ps on 1,419 of 8,520 top flops; the
  top's signal slew (198 pins over 320 ps) and one capacitance miss on long nets with small
  drivers. Block core_clk skew is 95.0 ps at SS against 100 (record 13).
- The PHY and word-clock nets have no wire, since the top's ports lie on the partitions' pins;
  sign-off's parasitics check counts them unrouted (pending, ``tool:``); an own check stands in.
  The same ports meet the partitions with no top buffer (pending).
- The top of record 13 ran its stages outside make (stamps not written) from record 11's placed
  database, with run 10's partition views up to routing and run 12's for the GDS and sign-off.
- The block is 16% above the 97,000-cell target once routed (112,669 cells), and 2.3% above it
  before trees even at the smallest deskew window of 4 UI (run 02).
- The partition's core_clk tree is about 80 ps later than planned (281 ps mean at SS against
  220), since it is balanced against the test branch, which runs through the rck tree of 187 ps.
- A buffer ECO on the routed partition crashed the detailed router (exit 139); hold is closed by
  Vt swaps instead (403 RVT cells in run 12). In the top's ECO sessions the timer read setup
  hundreds of ps off right after a round of swaps (record 13), not explained.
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
| `make check-own` | own checks on the final databases: capture spread, clock skew and insertion, utilization, SLVT share, channels, nets joined by coincident pins (`check-abutted`), flat timing across the levels |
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
