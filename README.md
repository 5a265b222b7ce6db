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
specification's uncertainty. "Sign-off" figures are from `signoff run` on the routed partition
(extracted parasitics, every mode and corner). Runs are described in runs/; each figure names its
run. The RTL is frozen at commit `a400463`; the partition's figures of run 12 come from commit
`fcdc204` (flow) and its record, the top's from the commits named in its records.

| Target (specification) | Measured | Run |
|---|---|---|
| sustained return rate of the workload, at least 1,014 Gb/s | 1,024.1 Gb/s | `test=workload`, `signoff run` 10 |
| about 97,000 placed cells | 99,275 (4 x 13,268 + 46,203) before clock trees (04); the routed partition has 15,554 with tree and hold cells (12), the top 50,313 after its tree (main run, not routed) | 04, 12 |
| rdp_pc timing at sign-off, every mode and corner | SIGNOFF PASS. func: setup +12.1 ps SS (port budget of `scan_out[3]`; register paths +330.8), hold +10.4 SS / +3.0 FF; shift: hold +5.4 SS / +2.2 FF | 12 |
| rdp_top setup within 5% of the period at placement | core_clk +3.4 ps | 04 |
| partition utilization at most 56% | 55.70% routed | 12 |
| top utilization at most 52% | 47.4% of the rows (placed) | 04 |
| channels between partitions at most 12 um | 5.9 to 6.4 um | 04 |
| SLVT at most 35% of cells | 6.2% (rdp_pc, routed: 965 of 15,554; `check_physical.py`), 8.9% (rdp_top, after its tree) | 12, top main run |
| lane arrival spread at most 40 ps | 13.4 / 13.1 ps (late / early) at SS, 11.1 / 9.3 ps at FF (routed, extracted; `make check-own-partition`) | 12 |
| rck skew at most 80 ps within a partition, insertion at most 350 ps | 27.7 ps SS / 24.2 ps FF; insertion 240.4 ps SS / 141.0 ps FF | 12 |
| core_clk skew 80 ps in a partition, 100 ps across the block, insertion 590 ps | 16.3 ps SS in a partition, 313.7 ps from the partition pin (12); the top's tree puts its flops at 404 to 487 ps and partition registers about 50 ps later (placement parasitics, top main run): block skew and insertion not measured on a routed top | 10 |
| static IR drop, partition 0.4%, top 1.6% | partition 0.212% (VDD), 0.153% (VSS); top not run | 12 |
| DRC, LVS, routing, antenna (partition) | 0 DRC, LVS pass, 0 router violations; ASAP7 has no antenna rules | 12 |
| coverage, 90% of lines and branches | rdp_pc 100% / 100%, rdp_top 99.6% / 99.4% | 10, `make check-function` |
| order-queue head to read port in at most 4 core cycles | at most 1 cycle between returns with `rd_ready` high | `test=reorder` |
| mutants (85% of 30, 70% of 20 in control) | rdp_top 28/30, 19/20; rdp_pc 29/30, 18/20 | `signoff run --only mutants` |
| no control output unknown after reset (four-state Icarus run) | 21 outputs 0 or 1 in every cycle after release | `make check-four-state` |
| scan shift through every chain | rdp_pc: 8 chains of 486 to 505 flops, 864 bits each, 0 wrong, on the routed netlists of runs 08, 10 and 12 (`check_scan_shift.py`); rdp_top: 44 chains passed on a placed copy with the stitch fault removed (05), not run on the re-stitched top | 10, 05 |
| top: clock tree, routing, GDS, IR drop, sign-off | tree and two-corner repair: setup +1.4 ps SS, hold +6.5 ps SS, -13.9 ps FF (4 endpoints); global route 0 overflow but -149 ps at its parasitics before repair (SRAM address paths); not routed, no GDS | top main run (record 11) |

## What is closed and what is open

Closed: the specification (doc/spec.rst) with the interface (doc/interface.rst), the review table
(doc/design_review.rst) and the integration notes (doc/integration.rst); the reference model with
63 tests; the Murphi models of the slot, tag and return protocol (`make model`); the full RTL of
both levels, frozen at `a400463` (later RTL changes need a reason from a report, a review or a
failing test); the testbench with twelve runs that pass at both levels; coverage (in CI) and the
mutant checks at both levels; the four-state Icarus run; the scan shift simulation of every
partition chain; both levels placed on designed floorplans; `signoff run --early` at both levels;
the floorplan checks; the partition to GDS with a whole sign-off run (12, SIGNOFF PASS, 26 checks, among them drc,
lvs, routing, slack in both modes at SS, TT and FF, ir, power, gatesim, equiv, rtl and crossings)
and its own checks (spread, skew, utilization, scan shift); `make signoff` to rebuild and judge it all.

Open:
- rdp_top is not routed: after its tree and repair it meets setup at SS on placement parasitics,
  but at global-route parasitics the SRAM address and order-queue clock-gate enable paths miss
  by 149 ps before repair and about 65 ps after (the write clocks' 100 ps of early arrival is
  what they lose). No top GDS, top IR drop, top sign-off, flat timing across the levels, block
  core_clk skew or top scan shift after the stitch fix exist yet. A trial detailed route of the
  top was running when this was written.
- The partition views that the top's main run used are those of run 08 (build of 00:13), not
  of run 10; the outline and pins are the same.
- The block is 2.3% above the 97,000-cell target even at the smallest deskew window of 4 UI,
  because the top is about 46,000 cells against the plan's 17,000 (run 02).
- The partition's core_clk tree is about 80 ps later than planned (281 ps mean at SS against
  220), since it is balanced against the test branch, which runs through the rck tree of 187 ps.
- The `tag0_ready` path met by only 3.4 ps at the top's placement (run 04).
- A buffer ECO on the routed partition crashed the detailed router (exit 139), and a repair at
  global route in both modes crashed global route; hold is closed by Vt swaps instead (727 RVT
  cells, record 09).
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
| `make pc-views` | the partition's LEF and Liberty (one corner a session, from the routed and extracted database, without the SDC's driving cell) |
| `make check-own` | own checks on the final databases: capture spread, clock skew and insertion, utilization, SLVT share, channels, flat timing across the levels |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on each, the own checks and the scan shift and four-state runs, at `SIGNOFF_THREADS` (8) |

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
