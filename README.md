# WHIPCORD-RDP

**Status: release 1.0 did not reproduce from a clean checkout, and rdp_top is not signed off
by a build of one commit.** A clean clone of commit `33d1107` (the design of `1407870`, tag v1.0,
plus records), built by `make -j2 signoff` from an empty build folder at the pinned thread counts
on a 15-core machine, gave:

- rdp_pc: SIGNOFF PASS, 27 checks, with the figures of run 18 (setup +12.07 ps, hold +2.2 ps,
  wire 85,005 um). The partition repeats, and it is signed off by that build of `33d1107`.
- rdp_top: SIGNOFF FAIL, 27 of 29 checks. `setup/func/SS` -0.65 ps on 1 of 20,618 endpoints
  (the tag-error counter: a wide compare into a status counter in one cycle), and slew in func
  and shift at SS on 3 pins up to 322.9 ps against 320 ps. Own flat timing in func at SS failed
  too (core_clk -2.8 ps on 3 endpoints). Scan shift (44 chains, 0 wrong) and the other own
  checks passed. Its stage figures differ from record 18 from placement on (3_2_place setup
  -222.5 ps against -195.3 ps; global route 754,658 um against 752,408 um).

Run 18's SIGNOFF PASS of rdp_top came from stages up to detailed route that `make top-route`
had built on earlier commits (`7b07c1b`, `752b59a`) and that `make signoff` on `1407870` reused
by their stamps, so no released figure of the top came from a build of the released commit, and
its margins (setup +5.1 ps, hold +3.2 ps, slew within 5 ps of its limit) lie inside the
difference between two builds. The rule from here on: a released figure comes only from one
`make signoff` of the released commit from an empty build folder. The figures below are run 18's
and stand as a record of that run, not as a release.

WHIPCORD-RDP is the HBM4 read data path for two channels (four pseudo-channels) in ASAP7 at
1.0625 GHz. Each pseudo-channel partition `rdp_pc` captures the PHY's 42 deserialized lanes on the
forwarded word clock, slips each lane into alignment, steers around one repaired lane, undoes DBI,
checks parity, crosses into `core_clk` through a six-entry Gray-pointer FIFO and corrects the burst
with four (72,64) SEC-DED codes. The top `rdp_top` writes each burst into the reorder slot that
the memory controller named in a tag and returns slots in request order on two 512-bit read ports,
through 16 two-port SRAMs. The block is four hardened copies of `rdp_pc` under `rdp_top`.

![rdp_top routed, run 18](runs/images/18_rdp_top_small.png)

*The routed block of run 18 (226.4 x 196.6 um): four partitions (dark grey) along the PHY edge in
the south above a thin strip of port buffers, the strip with the write-slot FIFOs (purple) and
settings registers (brown), the SRAM row in mirrored pairs, and the order queues (green) and
read-port registers (red) under the north edge. A larger picture is runs/images/18_rdp_top_final.png,
and the routed partition is runs/images/12_rdp_pc_final.png.*

## Targets and measured results

"Sign-off" figures are from `signoff run` on the routed levels (extracted parasitics, every mode
and corner, 5% derates), run by `make -j2 signoff` in run 18 on commit `1407870`. The own checks,
scan shift and four-state run are from the same command.

| Target (specification) | Measured | Run |
|---|---|---|
| sustained return rate of the workload, at least 1,014 Gb/s | 1,024.1 Gb/s | 18 (`test=workload`) |
| rdp_pc sign-off, every check | SIGNOFF PASS, 27 checks (runs/excerpts/18_rdp_pc_signoff.txt); func setup +12.1 ps SS, hold +10.4 SS / +3.0 FF; shift hold +5.4 SS / +2.2 FF | 18 (database of 12) |
| rdp_top sign-off, every check | SIGNOFF PASS, 29 checks (runs/excerpts/18_rdp_top_signoff.txt) | 18 |
| rdp_top timing at sign-off | setup +5.1 ps at SS, hold +3.2 ps at FF, slack check 42 of 42 items | 18 |
| outline: rdp_pc at most 5,050 um2, rdp_top at most 44,500 um2 | 5,049.3 um2; 44,494.9 um2 (226.368 x 196.560 um) | 18 |
| partition utilization at most 56% | 55.7% | 18 (database of 12) |
| top utilization at most 52% | 51.7% (7,950 um2 of cells and taps over 15,386 um2 of rows) | 18 |
| about 97,000 placed cells | 99,275 before trees (run 04); routed 116,463 (4 x 15,554 + 54,247), 20% over, with trees, 3,027 hold cells and 1,356 port buffers | 04, 18 |
| static IR drop, 0.3% in a partition, 1.7% at the top | partition 0.212% VDD; top VDD 0.80% (5.6 mV), VSS 1.34% (9.4 mV), with the 30 um bump map of the integration notes | 18 |
| DRC, LVS, routing | partition 0 DRC, LVS pass; top: DRC pass (the deck ran on 92 of 460 windows; 74,997 markers in 16 rules that stock blocks break are not judged), LVS pass (metal traced to pins: the kit has no LVS deck), detailed route 0 violations (4,237 s) | 18 |
| channels between partitions at most 12 um | 5.94 to 6.37 um; between SRAMs 2.01 to 9.78 um | 18 |
| SLVT at most 35% of cells | 6.2% partition, 9.9% top, 7.9% block | 18 |
| lane arrival spread at most 40 ps (doc/arrival_spread.rst) | 13.3 to 13.7 ps at SS, 9.2 to 11.3 ps at FF in every copy | 18 |
| rck skew at most 80 ps, insertion at most 350 ps | 27.7 ps, insertion 259.2 ps at SS in every copy | 18 |
| core_clk skew 80 ps in a partition, 100 ps across the block, insertion at most 590 ps | 16.3 ps in a partition; block 73.3 ps SS, 62.4 ps FF; insertion 541.4 ps SS | 18 |
| flat timing across the levels (`make check-own-block`) | pass in func and shift at SS and FF (the partitions' netlists and SPEF under each copy) | 18 |
| coverage, 90% of lines and branches | rdp_top 100% / 100% (538 lines, 178 branches); rdp_pc 100% / 100% | 18 |
| mutants (85% of 30, 70% of 20 in control) | rdp_top 28/30, 20/20; rdp_pc 29/30, 18/20 | 18 |
| order-queue head to read port in at most 4 core cycles; capture to FIFO write in at most 4 rck cycles | at most 1 core cycle between returns with `rd_ready` high (`test=reorder`); the registered head keeps every cycle of the old design (review H1) | 17 |
| no control output unknown after reset (four-state Icarus run) | 21 outputs 0 or 1 in every cycle after release | 18 |
| scan shift through every chain | rdp_top: 44 chains, 864 bits each, 0 wrong (835 s); rdp_pc: 8 chains, 0 wrong | 18 |
| power of the workload | 204.7 mW at TT (estimate: the SRAMs' power rests on their typical-only view) | 18 |

## What is closed and what is open

Closed: the specification, interface, design review and integration notes (doc/); the reference
model and the Murphi models; the RTL of both levels; the testbench with twelve runs, whose `cfg`
run now takes all sixteen per-pseudo-channel counters into saturation; both levels to GDS under
make with SIGNOFF PASS in one `make -j2 signoff`; the top's area back under 52% (write-mask pins
share ties, hold repair uses a delay cell); flat timing across the levels by a Vt-swap ECO that
keeps margin on the paths that the partitions' views misjudge; the hand-off views (`make
handoff`, HANDOFF PASS on run 18) and the arrival-spread table (`make arrival-table`); CI in
four lanes.

Open:
- Two mutants survive at the top, within the limit of 85%: the rck mux output of one
  partition inverted, and an SRAM read clock inverted at another SRAM's write-clock pin. Each
  moves a clock edge by half a cycle, which the zero-delay bench does not see; no run catches
  them yet.
- The bench's twelve runs take 65 to 67 s together against the 40 s that sign-off advises,
  since the `cfg` run needs 66 us of traffic to take a counter past 65,535 events. Gate-level
  simulation and mutants take longer for it (1,172 s and 1,700 s at the top in run 18).
- The partitions' Liberty views leave out their derates (`write_timing_model`), so they read
  paths from a partition up to 29 ps optimistic against flat timing. The top's ECO keeps 32 ps
  of setup on those paths to cover it (record 18); the views themselves are unchanged, and the
  top's hand-off abstract carries the same optimism (integration notes).
- The RTL gives each SRAM a copy of the write address, but synthesis merges the four copies of a
  bank (review H3), and the write enable is not registered (review H5).
- A buffer ECO for hold on the routed database is not part of the flow; hold passed without it.
- The block is 20% above the 97,000-cell target once routed.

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
| `make -j2 signoff` | every level from a clean checkout to GDS, `signoff run --record` on each (the partition's beside the top's last stages), then the own checks, scan shift and four-state runs side by side, at 8 threads for the partition and 12 for the top; about 4.5 hours from nothing, 1 hour once routed |
| `signoff run signoff/NAME.toml --release --out build/release/NAME` | the release bars at one level, after `make signoff` |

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
