# WHIPCORD-RDP

WHIPCORD-RDP is the HBM4 read data path for two channels (four pseudo-channels) in ASAP7 at
1.0625 GHz. Each pseudo-channel partition `rdp_pc` captures the PHY's 42 deserialized lanes on the
forwarded word clock, slips each lane into alignment, steers around one repaired lane, undoes DBI,
checks parity, crosses into `core_clk` through a six-entry Gray-pointer FIFO and corrects the burst
with four (72,64) SEC-DED codes. The top `rdp_top` writes each burst into the reorder slot that
the memory controller named in a tag and returns slots in request order on two 512-bit read ports,
through 16 two-port SRAMs. The block is four hardened copies of `rdp_pc` under `rdp_top`.

![rdp_top placed](runs/images/04_rdp_top_place.png)

*The block after placement (run 04): four partitions along the PHY edge in the south, the strip
with the write-slot FIFOs (purple) and settings registers (brown), the SRAM row in mirrored pairs,
and the order queues (green) and read-port registers (red) under the north edge.*

## Targets and measured results

"Place" figures use placement parasitics and ideal clocks at SS with 5% derates and the
specification's uncertainty. Runs are described in runs/; figures are from commit `f5c1279` or
earlier, as the run record says.

| Target (specification) | Measured | Run |
|---|---|---|
| sustained return rate of the workload, at least 1,014 Gb/s | 1,024.1 Gb/s | `test=workload` through `signoff run --only bench` |
| about 97,000 placed cells | 99,275 (4 x 13,268 + 46,203), before clock trees | 04 |
| rdp_pc setup within 5% of the period at placement (no worse than -47 ps core_clk, -50 ps rck) | rck +7.8 ps, core_clk +39.3 ps | 04 |
| rdp_top setup within 5% of the period at placement | core_clk +3.4 ps | 04 |
| hold at placement | rdp_pc +37.0 ps, rdp_top +8.8 ps | 04 |
| partition utilization at most 56% | 51.9% | 04 |
| top utilization at most 52% | 47.4% of the band's rows (54.9% of rows outside the SRAM channel blockages) | 04 |
| channels between partitions at most 12 um | 5.9 to 6.4 um | 04 |
| SLVT at most 35% of cells | 7.1% (rdp_pc), 9.6% (rdp_top) | 04 |
| lane arrival spread at most 40 ps | 12.8 ps (max delays), 14.4 ps (min delays) at SS after the trees, window of 8 | 03 |
| rck skew at most 80 ps within a partition, insertion at most 350 ps | 68 ps, 193 to 261 ps, window of 8 | 03 |
| core_clk skew 80 ps in a partition, 100 ps across the block, insertion 590 ps | 51 ps in a partition; block not measured | 03 |
| order-queue head to read port in at most 4 core cycles | at most 1 cycle between returns with `rd_ready` high | `test=reorder` |
| mutants (85% of 30, 70% of 20 in control) | rdp_top 28/30, 19/20; rdp_pc 29/30, 18/20 | `signoff run --only mutants` |
| no control output unknown after reset (four-state Icarus run) | 21 outputs 0 or 1 in every cycle after release | `make check-four-state` |
| scan shift through every chain | rdp_pc: 8 chains, 0 wrong bits; rdp_top: 44 chains passed on a copy with the stitch fault removed | 05 |
| static IR drop, sign-off at every level, GDS | not run | |

## What is closed and what is open

Closed: the specification (doc/spec.rst) with the interface (doc/interface.rst), the review table
(doc/design_review.rst) and the integration notes (doc/integration.rst); the reference model with
63 tests; the Murphi models of the slot, tag and return protocol (`make model`); the full RTL of
both levels; the testbench with twelve runs that pass at both levels; the mutant checks at both
levels; the four-state Icarus run of the block after reset (`make check-four-state`, no control
output unknown); the scan shift simulation of every partition chain (`make check-scan-shift`,
run 05); both levels placed on designed floorplans with timing inside the bar; `signoff run
--early` at both levels (PARTIAL, every judged check passing); the floorplan checks.

Open:
- The block is 2.3% above the 97,000-cell target even at the smallest deskew window of 4 UI,
  because the top is about 46,000 cells against the plan's 17,000 (run 02).
- The partition's detailed route converged with no violations at the window of 4 (run 06, a
  trial from before the stitch fix), and the corrected fill stage fills it, but no final
  database, GDS, extraction or sign-off exists yet at either level. Hold at FF
  after the partition's trees fails by 4.9 ps, because repair covers SS only (run 03).
- The top's clock tree (with SRAM write clocks about 100 ps early), routing, GDS, the hand-off
  views (LEF, Liberty, netlist, SPEF, SDC per mode), static IR drop, the flat timing and
  arrival-spread scripts, the top's scan shift after the stitch fix, and `make signoff`.
- The `tag0_ready` path met by only 3.4 ps at the top's placement (run 04).
- Coverage is not yet in CI; it joins at RTL freeze.

## Use

| Command | What it does |
|---|---|
| `make test` | the CI checks: model tests, lock, design, bench and goals at both levels, the four-state run, mutants at both levels, the partition flow through placement, `signoff run --early` at both levels and the partition's floorplan check |
| `make model` | the Murphi models of the slot, tag and return protocol (Debian package `rumur`) |
| `make pc-place`, `make pc-cts`, `make pc-route`, `make pc-final` | the partition from RTL through placement, clock trees, routing and GDS |
| `make top-pc-views`, `make top-place`, `make top-congestion` | partition views for the top, the top to a placed database, and its global route read for overflow |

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
