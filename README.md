# WHIPCORD-RDP

**Status: release 1.3, built and signed off by one `make -j2 signoff` from an empty build
folder (run 27, commit `e9d279b`).** Run 27 (runs/27_single_build.rst) took 3 h 39 min on 15
cores and gave SIGNOFF PASS at `rdp_pc` (27 checks), `rdp_top` (29 checks) and `rdp_top_eco1`
(30 checks), with every own check, scan shift and four-state run passing on both tops. The
partition and the release top came out byte-identical to run 26's at every stage, and so did
ECO 1's stages up to `5_8_eco_slew`. ECO 1's last hold stage (`e1_3`) now reads each path from
its launch, as it was meant to, and slows six launching registers where run 26 could only try
capturing ones: hold at FF in func rose from +5.45 to +7.03 ps, and the worst hold, +5.42 ps in
shift on the `scan_in[40]` hop, setup (+20.5 ps at SS) and every other figure are as before.
`signoff run --release` of the ECO top passed again (31 checks, every recorded figure as
committed); the release levels are byte-identical to run 26's, whose `--release` passed. `make
handoff HANDOFF_RUN=27` passed for both tops, with release 1.2's views equal to run 26's but for
write dates, and `make arrival-table` gave the same tables. The bench changed after the build
(commits `c744d3b` to `f375a42`, merged in `cad5ff2`): it now sweeps every repair-lane value, and
its twelve runs take 14.35 s in place of 42 to 54 s, with mutants 30/30 and coverage 100% at
both tops. With that bench, `signoff run` of all three configurations on run 27's databases at
commit `207ed60` (without `--record`, so each compares its figures with `runs/signoff.csv`) gave
SIGNOFF PASS at `rdp_pc` (28 checks), `rdp_top` (30) and `rdp_top_eco1` (31), the bench taking
17.6, 16.7 and 19.6 s. `.ci/run` passed on a clean clone of `cad5ff2` in 534 s with an empty
HOME.

Run 26 (runs/26_pointer_bound.rst, commit `4bc5003`) bounded each clock-crossing FIFO pointer
path to 400 ps in the partition's constraints, from the 1,176.4 ps that the six-entry loop
leaves for both (specification, The clock-crossing FIFO). The released layout meets the bound
without a change: the routed pointer paths take 206.4 ps (write) and 145.8 ps (read) at SS in
every copy, and 97.0 and 76.2 ps at FF (flat timing). Run 26 also passed `signoff run
--release` at all three configurations (28, 30 and 31 checks).

Release 1.3 is ECO 1 (counter saturation interrupt, `INFO` version 0x02) made on release 1.2's
routed top, with release 1.2's levels unchanged. Run 25 (runs/25_release_1_3.rst) built it from
an empty build folder and gave SIGNOFF PASS at all three configurations (27, 29 and 30 checks)
and `--release` PASS (28, 30 and 31 checks). The ECO adds 233 cells (180 gates, 2 scan
registers and 51 hold delay cells; +20.25 um2, goal 7,870 um2 of cells), removes none and moves
none of release 1.2's cells (`[frozen]` passes with no exception), and gives setup +20.5 ps at
SS and hold +5.42 ps at FF (goals +15 and +5 ps). `make handoff HANDOFF_RUN=25` passed for
both tops (build/handoff and build/handoff/eco1), and `make arrival-table` wrote
doc/arrival_spread.rst and doc/arrival_spread_eco1.rst (ECO: 13.1 to 13.6 ps at SS, 9.1 to
11.3 ps at FF, limit 40 ps). Release 1.3's ECO top is the block to integrate (integration
notes); release 1.2's figures stay below beside the ECO's.

The table below gives release 1.2's figures, from commit `5d92706` (design, bench and flow),
which runs 25 and 26 repeated. Later commits leave the design and layout of release 1.2 as they
are: they add checks to the bench (`4e567b2`, `a8f4a09`, the repair sweep `c744d3b`), speed it up (`4ac10d5`), ECO 1 (from `f743478`), the FIFO
pointer bound in the partition's constraints (`4bc5003`, which changes no stage's output),
records and documents.
ECO 1's figures are in the section "ECO 1 (release 1.3)" after it.

Release 1.2 differs from release 1.1 (commit `a46976e`, runs 20 and 21) only in the bench's SRAM
model, which now checks that both clocks of each SRAM rise on one edge. Its every stage is
byte-identical to release 1.1's, and so is every sign-off figure but the mutants (top 29 of 30,
was 28), so a row that names run 20 holds for run 22 as well. Release 1.1 was built twice from
an empty folder (runs 20 and 21) with byte-identical top stages and identical sign-off at both
levels.

Release 1.0 (commit `1407870`, run 18) did not reproduce from a clean checkout: its top stages
had been built on earlier commits and reused by their stamps, and top synthesis wrote its
netlist in an order that changed from run to run, so a clean build of the same design failed at
the top (setup -0.65 ps, slew 322.9 ps). A released figure now comes only from one `make
signoff` of the released commit from an empty build folder.

WHIPCORD-RDP is the HBM4 read data path for two channels (four pseudo-channels) in ASAP7 at
1.0625 GHz. Each pseudo-channel partition `rdp_pc` captures the PHY's 42 deserialized lanes on the
forwarded word clock, slips each lane into alignment, steers around one repaired lane, undoes DBI,
checks parity, crosses into `core_clk` through a six-entry Gray-pointer FIFO and corrects the burst
with four (72,64) SEC-DED codes. The top `rdp_top` writes each burst into the reorder slot that
the memory controller named in a tag and returns slots in request order on two 512-bit read ports,
through 16 two-port SRAMs. The block is four hardened copies of `rdp_pc` under `rdp_top`.

![rdp_top routed, run 22](runs/images/22_rdp_top_release.png)

*The routed block of run 22's clean build, release 1.2 (226.4 x 196.6 um; the picture is byte-identical to run 20's): four partitions (dark grey) along the PHY edge in
the south above a thin strip of port buffers, the strip with the write-slot FIFOs (purple) and
settings registers (brown), the SRAM row in mirrored pairs, and the order queues (green) and
read-port registers (red) under the north edge. Run 19's block is runs/images/19_rdp_top_clean.png,
and the routed partition is runs/images/12_rdp_pc_final.png.*

## Targets and measured results

"Sign-off" figures are from `signoff run` on the routed levels (extracted parasitics, every mode
and corner, 5% derates), run by `make -j2 signoff` of commit `5d92706` from an empty build folder
(run 22), which also ran the own checks, scan shift and four-state run on the same databases.
Rows that name run 20 give figures that runs 21 and 22 repeated exactly.

| Target (specification) | Measured | Run |
|---|---|---|
| sustained return rate of the workload, at least 1,014 Gb/s | 1,024.1 Gb/s | 20 (`test=workload`) |
| rdp_pc sign-off, every check | SIGNOFF PASS, 27 checks (runs/excerpts/22_rdp_pc_signoff.txt); setup +14.7 ps SS, hold +5.7 ps; `--release` PASS, 28 checks. Again with the pointer bound: SIGNOFF PASS, 27 checks, `--release` PASS, 28 checks (runs/excerpts/26_pointer_bound.txt) | 22, 26 |
| FIFO pointer paths within the loop's budget (specification, The clock-crossing FIFO): 400 ps each, 1,176.4 ps for both with sampling windows and skew | write 206.4 ps, read 145.8 ps at SS in every copy (slack +193.6 and +254.2 ps), 97.0 and 76.2 ps at FF; partition skew 31.9 ps rck, 16.2 ps core_clk at SS. Flat timing fails on a write pointer path of 563.4 ps (`tests/cases/owncheck/flat`) | 26 |
| rdp_top sign-off, every check | SIGNOFF PASS, 29 checks (runs/excerpts/22_rdp_top_signoff.txt); `--release` PASS, 30 checks; the same in run 26, with every figure equal | 22, 26 |
| rdp_top timing at sign-off | setup +15.95 ps at SS (an output budget; register paths +21.9 ps), hold +7.1 ps at FF in func and +5.85 ps in shift; port-register skew 30.7 ps SS (limit 47.06) | 20 |
| closure margins (specification, Closure margins): setup 15 ps at SS in sign-off and flat timing, hold 5 ps at FF, slew 32 ps under its limit | met: sign-off setup +15.95 ps, flat +19.7 ps; hold +5.85 ps (sign-off), +7.0 ps (flat); worst slew 264.1 ps at SS. Partition: setup +14.7 ps against its 10 ps, hold +5.7 ps | 20 |
| repeatable build | release 1.1 (`a46976e`) built twice from an empty folder (runs 20 and 21): every top stage byte-identical, every partition stage too but two flops' orientation in `4_2_repair.odb` (set again by `4_3`, later stages identical); sign-off items and figures identical at both levels. Release 1.2 (`5d92706`, run 22) against run 20: REPEAT PASS, every stage of both levels byte-identical (`scripts/compare_builds.py`; runs/excerpts/21_compare_builds.txt and 22_compare_builds.txt) | 20, 21, 22 |
| outline: rdp_pc at most 5,050 um2, rdp_top at most 44,500 um2 | 5,049.3 um2; 44,494.9 um2 (226.368 x 196.560 um) | 20 |
| partition utilization at most 56% | 55.7% | 20 |
| top utilization at most 52% | 51.7% (7,953 um2 of cells and taps over 15,386 um2 of rows) | 20 |
| about 97,000 placed cells | 99,275 before trees (run 04); routed 117,061 (4 x 15,554 + 54,845), 21% over, with trees, hold cells and port buffers | 04, 20 |
| static IR drop, 0.3% in a partition, 1.7% at the top | partition 0.212% VDD (run 12); top VDD 0.80% (5.6 mV), VSS 1.34% (9.4 mV), with the 30 um bump map of the integration notes | 12, 20 |
| DRC, LVS, routing | partition and top DRC and LVS pass (top: the deck ran on 92 of 460 windows; 74,047 markers in 18 rules that stock blocks break are not judged; LVS traces metal to pins, as the kit has no LVS deck); top detailed route 0 violations (2,095 s) | 20 |
| channels between partitions at most 12 um | 5.94 to 6.37 um; between SRAMs 2.01 to 9.78 um | 20 |
| SLVT at most 35% of cells | 6.2% partition, 9.4% top, 7.7% block | 20 |
| lane arrival spread at most 40 ps (doc/arrival_spread.rst) | 13.2 to 13.6 ps at SS, 9.2 to 11.2 ps at FF in every copy | 20 |
| rck skew at most 80 ps, insertion at most 350 ps | 31.9 ps, insertion 250.4 ps at SS | 20 |
| core_clk skew 100 ps across the block, insertion at most 590 ps | block 71.9 ps SS, 62.9 ps FF (66.2 ps was given here for FF until run 22: that is the early-arrival skew at SS); insertion 514.2 ps SS | 20, 22 |
| flat timing across the levels (`make check-own-block`) | FLAT TIMING PASS: func SS setup +19.7 ps, func FF hold +7.1 ps (core_clk) and +7.0 ps (rck), shift FF hold +7.0 ps, shift SS hold +24.0 ps | 20 |
| coverage, 90% of lines and branches | rdp_top 100% / 100%; rdp_pc 100% / 100% | 20 |
| mutants (85% of 30, 70% of 20 in control) | rdp_top 30/30, 20/20 with the bench of `a8f4a09` (least-latency check and wider repair sweep; run 22: 29/30), and again with the bench of `f375a42` (every repair-lane value, loop bounds in variables); rdp_pc 29/30, 18/20 at both | 22, `a8f4a09`, `f375a42` |
| order-queue head to read port in at most 4 core cycles; capture to FIFO write in at most 4 rck cycles | head to port in 2 core cycles, 3 after a lost bank turn, and the FIFO write at the third rck edge after the capture edge, as the specification's Latency table derives them from the pipeline; no simulation measures either figure alone | none |
| no control output unknown after reset (four-state Icarus run) | FOUR-STATE PASS | 20 |
| scan shift through every chain | rdp_top: 44 chains, 864 bits each, 0 wrong (745 s); rdp_pc: 8 chains, 0 wrong | 20 |
| power of the workload | 203.5 mW at TT (estimate: the SRAMs' power rests on their typical-only view) | 20 |

## ECO 1 (release 1.3)

Figures from run 25 (runs/25_release_1_3.rst; sign-off of `rdp_top_eco1` on commit `56e98a3`,
own checks on the ECO database, layout in runs/images/25_rdp_top_eco1.png). Run 26 repeated
every one of them with the pointer bound in force (runs/26_pointer_bound.rst). Run 27
(runs/27_single_build.rst, commit `e9d279b`) built them with the mended `e1_3`, which changed
only the rows that name run 27; its seven RVT registers are drawn in
runs/images/27_rdp_top_eco1_swaps.png.

| Target | Measured | Run |
|---|---|---|
| rdp_top_eco1 sign-off, every check, with `[frozen]` against release 1.2's routed top (ports, pins, pin order, outline, placement; no exception) | SIGNOFF PASS, 30 checks; `--release` PASS, 31 checks | 25, 27 |
| ECO goals: setup at least +15 ps, hold at least +5 ps | setup +20.5 ps at SS; hold +5.42 ps at FF in shift, +7.03 ps in func (run 25: +5.45), +13.5 ps at SS in shift | 27 |
| ECO goals: at most 250 cells added and 50 removed, cell area at most 7,870 um2 | 233 added (180 gates, 2 registers, 51 delay cells), 0 removed, 146 resized (Vt; run 25: 142), 0 moved; 7,869.09 um2 (+20.25) | 27 |
| flat timing across the levels on the ECO database | FLAT TIMING PASS: func SS setup +15.3 ps (closure margin 15 ps), func FF hold +7.0 ps (run 25: +5.4), shift FF hold +7.0 ps | 27 |
| top utilization at most 52%, SLVT at most 35% | 51.8%; SLVT 9.6% top, 7.8% block | 25 |
| core_clk skew and insertion on the ECO database | block 71.0 ps SS, 68.6 ps FF; insertion 515.9 ps SS | 25 |
| scan shift through every chain, the changed one included | SCAN-SHIFT PASS, 44 chains; chain 38 717 flops (715 in release 1.2), polarity kept; every other chain as in release 1.2 | 25 |
| four-state run on the patched RTL | FOUR-STATE PASS | 25 |
| lane arrival spread at most 40 ps (doc/arrival_spread_eco1.rst) | 13.1 to 13.6 ps at SS, 9.1 to 11.3 ps at FF in every copy | 25 |
| coverage and mutants on the patched RTL | 100% / 100%; top 30/30, control 20/20 (again with the bench of `f375a42`) | 25, `f375a42` |

## What is closed and what is open

Closed: the FIFO pointer paths bounded to the loop's budget, 400 ps each, met by the released
layout with no change (run 26); the specification, interface, design review and integration notes (doc/); the reference
model and the Murphi models; the RTL of both levels; the testbench with twelve runs; both levels
to GDS under make; both levels signed off by one clean build (release 1.2, run 22) with the
closure margins of the specification met in sign-off and in flat timing; ECO 1 (release 1.3) signed off on release 1.2's routed top with `[frozen]` passing and its goals met, `--release` passing at all three configurations and the hand-off views of both tops (run 25, commit `56e98a3` for the ECO's sign-off, `1da0bdc` for the record); a repeatable top build
(synthesis writes a canonical netlist); the tag-error count summed from the decision registers
(review H10, with a lockstep bench and a k-induction proof in tests/cases/tag_error_count); slew
repaired with margin; partition views and the top's hand-off abstract whose setup and hold values
carry the derates (integration notes; HANDOFF PASS on runs 20 and 22, inputs within 0.01 ps of flat timing); CI in four lanes; every level built and signed off by one `make -j2 signoff` from an empty
build folder, byte-identical to the earlier build up to ECO 1's last hold stage (run 27); ECO
1's `e1_3` reading each hold path from its launch, so that it slows launching registers first
(run 27); `test=deskew` taking the repair lane through every value of its field, so that a bit
of the repair lane inverted in one lane's compare is seen wherever it can change that lane's
steering (four bad inputs `tests/cases/bench/repair_lane*` fail it); the bench's twelve runs in
14.35 s (`cfg` 8.7 s, the counters saturated on the partitions' own word clocks) in `signoff run
signoff/rdp_top.toml --only lock,design,bench,coverage,mutants` of commit `f375a42`, under the
40 s that sign-off advises (run 27's sign-off, before the change: 42.4 s at `rdp_top`, 53.7 s at
`rdp_top_eco1`). Sign-off compiles a bench process longer than about 200 kB of C++ without
optimisation, and Verilator unrolls a loop with constant bounds into its process, so the
per-cycle loops of the PHY models, the tag lanes and the lane coding take their bounds from
variables.

Open:
- ECO 1's margins are thin. Hold is +5.42 ps against the 5 ps goal, on the `scan_in[40]` hop,
  after its capturing flop went to RVT in `e1_3`; the hop starts at a port, so there is no
  launching register to slow. Flat setup at SS is +15.3 ps against the 15 ps closure margin;
  record 24 had +22.0 ps. The ECO routes every net again, because the incremental route stops
  on pins of untouched nets (DRT-1231), so each build of the ECO moves the clock wires and the
  worst hops. On the `scan_in[40]` hop the global route misjudged the routed hold by more than
  15 ps, so delay cells placed before the detailed route cannot be aimed at it. After the route
  the only mend is a Vt swap; there is no routed buffer ECO.
- Run 27's tops were compared byte for byte with run 26's (the release top equal at every
  stage, the ECO's up to `e1_3`), but neither build's with run 25's, whose databases are not on
  this machine. That equality rests on equal
  sign-off, flat timing and arrival figures.
- Survivor of release 1.2 now caught: mutant 4 (one partition's rck mux output inverted) fails
  the bench's least-latency check on every returned burst (`tests/cases/bench/rck_capture_edge`
  shows it failing). The check's margin on the real design is 2 ps in zero-delay simulation,
  which is exact by design, and two runs (`backpressure`, `cfg`) never reach the bound on
  partition 0.
- The repair sweep of `test=deskew` (every value of the repair-lane field) is spread over the
  four pseudo-channels, so a fault in one partition copy alone is seen only for the values that
  fall on that copy. Lane `j`'s compare `j >= r` ignores the bits of `r` below the lowest zero
  bit of `j`, so 38 of the 246 lane and bit flips change nothing and no bench can show them.
- Output hold through a partition's view, and through the top's abstract, is optimistic, since a
  Liberty arc keeps only the slowest path (integration notes give the figures and the correction).
- Review H3 (the write-address copies are merged by synthesis) and H5 (the write enable is not
  registered) are answered in the review table by figures, not by an RTL change.
- A buffer ECO for hold on the routed database is not part of the flow; hold margin is made
  before routing (4_3, the repair at global route, and ECO 1's delay cells on the global route)
  and by Vt swaps after it (ECO 1's `e1_3` also swaps registers).
- The port-register skew rests on two placement-time rules of `4_1_cts` (hung clock buffers off
  late gates' delay strings, and strings trimmed for gates whose latest flop lands over 25 ps
  after the flops' mean). It read 44.1 ps against 47.06 ps in run 20's trial build of `f00d073`
  and 30.7 ps in the clean builds: record 21 traces the 13 ps to one routed core-tree net that
  reached a sink through another branch (1,724 against 623 ohm), after a change of `4_3`. The
  routing of long clock nets is not held, so the margin depends on what is routed around them.
- The partition's `4_2_repair.odb` came out with two flops mirrored the other way in one of
  three builds (run 21). `4_3` sets them again and every later stage and figure was identical,
  but the stage is not strictly repeatable and the mirroring step that flips them was not found.
- The block is 21% above the 97,000-cell target once routed.

## Use

| Command | What it does |
|---|---|
| `make test` | the CI checks in four lanes side by side within `NUM_CORES`: model tests, lock, design, bench and coverage at both levels, mutants at both levels, lock, design, bench and mutants of ECO 1's patched sources, the four-state run of the release and of ECO 1, the partition flow through placement with its floorplan check, `signoff run --early` at both levels |
| `make model` | the Murphi models of the slot, tag and return protocol (Debian package `rumur`) |
| `make pc-place`, `make pc-cts`, `make pc-route`, `make pc-final`, `make pc-views` | the partition from RTL to GDS, and its LEF and Liberty (one corner a session, without the SDC's driving cell) |
| `make top-place`, `make top-cts`, `make top-route`, `make top-final` | the top to placement, tree and repair (with the shift hold stage), routing, the Vt-swap and slew ECO stages, fill and GDS with the partition merged |
| `make top-power-sources` | the feed points of the sign-off configuration's `[power]` table for the bump map |
| `make check-own` | own checks on the final databases: capture spread, clock skew and insertion, utilization, SLVT share, channels, flat timing across the levels |
| `make handoff`, `make arrival-table` | the hand-off views of release 1.2's levels into build/handoff and of the ECO 1 top into build/handoff/eco1, each read back once, and the lane arrival tables doc/arrival_spread.rst (release 1.2) and doc/arrival_spread_eco1.rst (ECO 1) (`HANDOFF_RUN` names the run) |
| `make -j2 signoff` | every level from a clean checkout to GDS at 8 threads for the partition and 12 for the top, with `signoff run --record` on each: the partition's sign-off beside the top's flow, the top's (`-j 6`) beside ECO 1's stages on the routed top, then the top's own checks, scan shift and four-state run, and last the ECO's sign-off, own checks, scan shift and four-state run; 3 h 39 min from nothing on 15 cores (run 27) |
| `signoff run signoff/NAME.toml --release --out build/release/NAME` | the release bars at one level, after `make signoff` |
| `make eco1-src`, `make eco1-synth`, `make eco1-plan`, `make eco1-final` | ECO 1 on release 1.2's routed top: the patched copy of RTL, bench and model (build/eco1/src), its synthesis, the planner's patch with its proofs and comparison against the patched RTL's netlist, then the patch placed, sized at SS and stitched, every net routed again with hold delay cells from the global route (in func, and in shift for the scan-in hops), the release's routed ECO stages, a last RVT hold stage on logic cells and on the launching or capturing register of each short hop (e1_3), fill and GDS (build/eco1/flow) |
| `make handoff-eco1`, `make arrival-table-eco1` | the ECO 1 top's part of the two above |

A stage reruns when the content of its inputs changes. The project needs the `signoff` command
(the project's sign-off; only its SIGNOFF PASS signs a level off), OpenROAD-flow-scripts with
ASAP7, Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, SymbiYosys with
Yices, KLayout, Python 3 with pytest, GNU make 4.4 or later, and rumur for `make model`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/lib, rtl/pc, rtl/top | wrappers, partition RTL, top RTL |
| tb | testbench and the SRAM model |
| eco | ECO 1's patches to the RTL, the testbench and the reference model, applied to a copy |
| model | reference model, H-matrix and vector generators, Murphi models |
| doc | specification, interface, design review, integration notes, arrival-spread table |
| flow | SDC and ORFS settings, our own OpenROAD stages for each level, the hand-off scripts |
| signoff | sign-off configurations and the specification's locked limits; `pending` would list the misses (none at release 1.3, so the file is absent) |
| scripts | own checks, the floorplan checks and the layout picture |
| runs | run table and records |
| tests/cases | vectors and bad inputs for the project's own checks |
