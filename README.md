# WHIPCORD-RDP

WHIPCORD-RDP is the HBM4 read data path for two channels (four pseudo-channels) in ASAP7 at
1.0625 GHz. Each pseudo-channel partition `rdp_pc` captures the PHY's 42 deserialized lanes on the
forwarded word clock, slips each lane into alignment, steers around one repaired lane, undoes DBI,
checks parity, crosses into `core_clk` through a six-entry Gray-pointer FIFO and corrects the burst
with four (72,64) SEC-DED codes. The top `rdp_top` writes each burst into the reorder slot that
the memory controller named in a tag and returns slots in request order on two 512-bit read ports,
through 16 two-port SRAMs. The block is four hardened copies of `rdp_pc` under `rdp_top`.

![rdp_pc placed](runs/images/01_rdp_pc_place_wide.png)

*`rdp_pc` after detailed placement (run 01): capture (red) at the PHY edge in the south, slip
(orange), lane decode (olive), FIFO (blue), ECC (purple, pink) and the output registers in the
north.*

## Targets and measured results

Figures are from the commit and run named in each row. "Place" means placement parasitics and
ideal clocks at SS with 5% derates and the specification's uncertainty.

| Target (specification) | Measured | Run, commit |
|---|---|---|
| return rate of the sustained workload, at least 1,014 Gb/s | 1,024.1 Gb/s | `test=workload`, signoff bench |
| rdp_pc setup at 1.0625 GHz core_clk / 1.0 GHz rck, within 5% of the period at placement | core_clk +32.2 ps, rck +26.2 ps | run 01 |
| rdp_pc hold | +37.2 ps | run 01 |
| rdp_pc utilization at most 56% | 53.8% | run 01 |
| block of about 97,000 placed cells | not yet placed as a whole | |
| every other target (clock trees, arrival spread, IR drop, SLVT share, top utilization, latency, sign-off) | open | |

## What is closed and what is open

Closed: the specification (doc/spec.rst), the interface (doc/interface.rst), the review table
(doc/design_review.rst), the reference model with 67 tests, the Murphi models of the return
protocol (`make model`), the full RTL of both levels, the testbench with twelve runs that pass at
both levels through `signoff run --only lock,design,bench`, and the partition flow to a placed
database.

Open: mutant scores (listed in signoff/pending), the top's placement with the partitions' views,
clock trees, routing, GDS, the hand-off views and the whole sign-off at every level.

## Use

| Command | What it does |
|---|---|
| `make test` | the CI checks: model tests, lock, design and bench at both levels, mutants, the partition flow through placement, `signoff run --early` at both levels and the floorplan check |
| `make model` | the Murphi models of the slot, tag and return protocol (Debian package `rumur`) |
| `make pc-place`, `make top-place` | one level from RTL to a placed database; a stage reruns when its inputs' content changes |

Tools: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with ASAP7, Yosys
with read_slang, OpenROAD, Verilator, Python 3 with pytest, and rumur for `make model`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/lib, rtl/pc, rtl/top | wrappers, partition RTL, top RTL |
| tb | testbench and the SRAM model |
| model | reference model, H-matrix generator, vector generator, Murphi models |
| doc | specification, interface, design review, integration notes |
| flow | SDC, ORFS settings and our own OpenROAD stages for each level |
| signoff | sign-off configurations, locked limits and pending items |
| scripts | own checks (floorplan) and the layout picture |
| runs | run table and records |
| tests/cases | vectors and bad inputs for the own checks |
