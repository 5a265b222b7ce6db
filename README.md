# WHIPCORD-RDP

**Status: not signed off, and release 1.0 has not been made.** The sign-off command passes at
both levels: SIGNOFF PASS rdp_pc (27 checks) and SIGNOFF PASS rdp_top (29 checks), in whole runs
of record 17. Two of the project's own checks still miss on the top: its utilization (52.3%
against 52%) and flat timing at SS (-6.9 ps on five endpoints), both in signoff/pending. The
design counts as signed off only when one clean `make signoff` gives SIGNOFF PASS at every level
and every own check passes, and no such run has been made. Figures below are from runs 12
(partition) and 17 (top). The top was built by the flow of commit `b37a052` and signed off with
the constraints of commit `5384cf8`.

WHIPCORD-RDP is the HBM4 read data path for two channels (four pseudo-channels) in ASAP7 at
1.0625 GHz. Each pseudo-channel partition `rdp_pc` captures the PHY's 42 deserialized lanes on the
forwarded word clock, slips each lane into alignment, steers around one repaired lane, undoes DBI,
checks parity, crosses into `core_clk` through a six-entry Gray-pointer FIFO and corrects the burst
with four (72,64) SEC-DED codes. The top `rdp_top` writes each burst into the reorder slot that
the memory controller named in a tag and returns slots in request order on two 512-bit read ports,
through 16 two-port SRAMs. The block is four hardened copies of `rdp_pc` under `rdp_top`.

![rdp_top routed, run 17](runs/images/17_rdp_top_small.png)

*The routed block of run 17 (226.4 x 196.6 um): four partitions (dark grey) along the PHY edge in
the south above a thin strip of port buffers, the strip with the write-slot FIFOs (purple) and
settings registers (brown), the SRAM row in mirrored pairs, and the order queues (green) and
read-port registers (red) under the north edge. A larger picture is runs/images/17_rdp_top_final.png,
and the routed partition is runs/images/12_rdp_pc_final.png.*

## Targets and measured results

"Sign-off" figures are from `signoff run` on the routed levels (extracted parasitics, every mode
and corner, 5% derates). Each figure names its run, described in runs/. The partition's database
is run 12's, rebuilt unchanged by run 16; its whole sign-off was run again in run 17 under the
current limits. The top is run 17's, built by `make top-final` from the flow of commit `b37a052`
(record 17).

| Target (specification) | Measured | Run |
|---|---|---|
| sustained return rate of the workload, at least 1,014 Gb/s | 1,024.1 Gb/s | 17 (`test=workload`) |
| rdp_pc sign-off, every check | SIGNOFF PASS, 27 checks, on the current limits, RTL and bench (runs/excerpts/17_rdp_pc_signoff.txt); func setup +12.1 ps SS, hold +10.4 SS / +3.0 FF; shift hold +5.4 SS / +2.2 FF (run 12) | 12; again in 17 |
| rdp_top sign-off, every check | SIGNOFF PASS, 29 checks (runs/excerpts/17_rdp_top_signoff.txt) | 17 |
| rdp_top timing at sign-off | setup +1.7 ps at SS, hold +2.7 ps at FF, slack check 42 of 42 items | 17 |
| outline: rdp_pc at most 5,050 um2, rdp_top at most 44,500 um2 | 5,049.3 um2; 44,494.9 um2 (226.368 x 196.560 um) | 12, 17 |
| partition utilization at most 56% | 55.7% | 12 |
| top utilization at most 52% | **52.3%, a miss** (8,040 um2 of cells and taps over 15,386 um2 of rows): +117 um2 from synthesis of the registered FIFO head and 730 shift hold buffers | 17 |
| about 97,000 placed cells | 99,275 before trees (run 04); routed 117,681 (4 x 15,554 + 55,465), 21% over, with trees, hold cells and 1,356 port buffers | 04, 17 |
| static IR drop, 0.3% in a partition, 1.7% at the top | partition 0.212% VDD; top VDD 0.80% (5.6 mV), VSS 1.34% (9.4 mV), with the 30 um bump map of the integration notes | 12, 17 |
| DRC, LVS, routing | partition 0 DRC, LVS pass; top: DRC pass with the V7 rules of record 16 clean (the deck ran on 92 of 460 windows; 75,154 markers in 16 rules that stock blocks break are not judged), LVS pass, detailed route 0 violations (4,585 s) | 12, 17 |
| channels between partitions at most 12 um | 5.94 to 6.37 um; between SRAMs 2.01 to 9.78 um | 17 |
| SLVT at most 35% of cells | 6.2% partition, 9.1% top, 7.6% block | 12, 17 |
| lane arrival spread at most 40 ps (doc/arrival_spread.rst) | 13.0 to 13.7 ps at SS, 9.1 to 11.3 ps at FF in every copy | 17 |
| rck skew at most 80 ps, insertion at most 350 ps | 27.7 ps, insertion 259.1 ps at SS in every copy | 17 |
| core_clk skew 80 ps in a partition, 100 ps across the block, insertion at most 590 ps | 16.3 ps in a partition; block 72.7 ps SS, 62.5 ps FF; insertion 541.0 ps SS | 17 |
| flat timing across the levels (`make check-own-block`) | **func SS setup -6.9 ps on 5 endpoints, a miss** (partition `burst_valid` through the FIFO pop into the head register, which sign-off times at +1.7 ps through the partition's view); func FF hold +2.7 ps, shift SS and FF pass | 17 |
| coverage, 90% of lines and branches | rdp_top 100% / 100% (538 lines, 178 branches); rdp_pc 100% / 100% | 17 |
| mutants (85% of 30, 70% of 20 in control) | rdp_top 28/30, 19/20 (a survivor in the per-pseudo-channel counters' saturation value, which no run reaches); rdp_pc 29/30, 18/20 | 17, 12 |
| order-queue head to read port in at most 4 core cycles; capture to FIFO write in at most 4 rck cycles | at most 1 core cycle between returns with `rd_ready` high (`test=reorder`); the registered head keeps every cycle of the old design (review H1) | 17 |
| no control output unknown after reset (four-state Icarus run) | 21 outputs 0 or 1 in every cycle after release | 17 (`make check-four-state`) |
| scan shift through every chain | rdp_top: 44 chains, 864 bits each, 0 wrong (977 s); rdp_pc: 8 chains, 0 wrong | 17, 16 |
| power of the workload | 204.8 mW at TT (estimate: the SRAMs' power rests on their typical-only view) | 17 |

## What is closed and what is open

Closed: the specification, interface, design review and integration notes (doc/); the reference
model and the Murphi models; the RTL of both levels, whose last change registers the write-slot
FIFO head (review H1, proved by k-induction and a lockstep testbench in
tests/cases/slot_fifo_head); the testbench with twelve runs, which now also covers each rck
reset alone on pseudo-channels 0 and 3, every write-slot FIFO filled to 32 and a counter run
into saturation; the partition to GDS with SIGNOFF PASS; the top to GDS under make with the
grid's straps and stacks kept clear of the partitions' pins and arrays, a VDD strap over the
port strip, the 30 um bump map, no late clock gates, shift hold repaired before routing, and
Vt-swap and slew ECO stages on the routed database; the hand-off views (`make handoff`) and the
arrival-spread table (`make arrival-table`); CI in four lanes.

Open:
- Top utilization 52.3% against 52% (own check). Synthesis of the registered head added
  117 um2 of cells and the shift hold repair 730 buffers at a 12 ps margin.
- Flat timing at SS: -6.9 ps on five paths from a partition's `burst_valid` through the slot
  FIFO's pop and 32-entry select into the head register. Sign-off reads them through the
  partition's Liberty view at +1.7 ps; the views are optimistic at their ports, since
  `write_timing_model` leaves the derates out (12 to 38 ps of input setup at SS in the hand-off
  read-back of run 16). The path needs its pop taken off the select, or the views derated.
- The RTL gives each SRAM a copy of the write address, but synthesis merges the four copies of a
  bank (review H3), and the write enable is not registered (review H5).
- A buffer ECO for hold on the routed database is not part of the flow. A trial on record 16's
  database stopped in its detailed route with DRT-1231 after 2,729 s. Hold passed without it in
  run 17. The ECO sessions' readings hundreds of ps off (records 13 and 16) came from OpenSTA's
  worst-slack summary keeping a required time of zero on some endpoints after `replace_cell`
  (it read minus the arrival); `vt_eco.tcl` now calls `sta::find_requireds` before each summary,
  and run 17's sessions read within 0.1 ps of the final report.
- The block is 21% above the 97,000-cell target once routed.
- Release 1.0: needs one clean `make signoff` after the last change and `signoff run --release`
  at each level.

## Use

| Command | What it does |
|---|---|
| `make test` | the CI checks in four lanes side by side within `NUM_CORES`: model tests, lock, design, bench and coverage at both levels, mutants at both levels, the four-state run, the partition flow through placement with its floorplan check, `signoff run --early` at both levels |
| `make model` | the Murphi models of the slot, tag and return protocol (Debian package `rumur`) |
| `make pc-place`, `make pc-cts`, `make pc-route`, `make pc-final`, `make pc-views` | the partition from RTL to GDS, and its LEF and Liberty (one corner a session, without the SDC's driving cell) |
| `make top-place`, `make top-cts`, `make top-route`, `make top-final` | the top to placement, tree and repair (with the shift hold stage), routing, the Vt-swap and slew ECO stages, fill and GDS with the partition merged |
| `make top-power-sources` | the feed points of the sign-off configuration's `[power]` table for the bump map |
| `make check-own` | own checks on the final databases: capture spread, clock skew and insertion, utilization, SLVT share, channels, flat timing across the levels |
| `make handoff`, `make arrival-table` | the hand-off views of both levels into build/handoff, each read back once, and the lane arrival table doc/arrival_spread.rst (`HANDOFF_RUN` names the run) |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on each, the own checks and the scan shift and four-state runs, at 8 threads for the partition and 12 for the top |

A stage reruns when the content of its inputs changes. The project needs the `signoff` command
(the project's sign-off; only its SIGNOFF PASS signs a level off), OpenROAD-flow-scripts with
ASAP7, Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, SymbiYosys with
Yices, KLayout, Python 3 with pytest, GNU make 4.4 or later, and rumur for `make model`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/lib, rtl/pc, rtl/top | wrappers, partition RTL, top RTL |
| tb | testbench and the SRAM model |
| model | reference model, H-matrix and vector generators, Murphi models |
| doc | specification, interface, design review, integration notes, arrival-spread table |
| flow | SDC and ORFS settings, our own OpenROAD stages for each level, the hand-off scripts |
| signoff | sign-off configurations, the specification's locked limits and the pending misses |
| scripts | own checks, the floorplan checks and the layout picture |
| runs | run table and records |
| tests/cases | vectors and bad inputs for the project's own checks |
