# Softmax merge buffer (Grosbeak-SMB)

The softmax merge buffer merges the online-softmax partial results of one tensor core of a
transformer training accelerator: per query row and key block it takes an FP32 maximum and
sum and the row's 128 FP32 partial outputs, keeps the running maximum, sum and accumulators
of 64 rows, and sends each finished row out as BF16 values O/l. It is built in ASAP7 for
800 MHz at SS (0.63 V, 100 C). The top level `smb_top` holds one statistics unit
`smb_stats` and four accumulator slices `smb_slice`, each hardened as a partition, with
18 SRAMs in all.

![Placed top level: statistics unit at the west, four slices in two rows around the central channel](runs/smb_top_placed.png)

The design is **not signed off**. Every level is synthesized and placed at the real clock;
clock trees, routing and sign-off of the layouts are the next work. Open items stand in
`signoff/pending`. Each slice has one FP32 lane (`LANES` = 1 in `rtl/smb_pkg.sv`), the lane
count that brings the slice nearest its planned size, so the block takes a beat every other
cycle and misses the throughput goal of 16 cycles per row; `LANES` = 2 is supported by the RTL
and meets it. Figures that rest on the typical-only SRAM views are estimates.

## Targets and measured results

Figures from the trial placement at commit 7479767 (`runs/runs.rst`) unless the row names
another run. Placement timing uses ideal clocks and estimated wires, so no figure is signed off.

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 1.25 ns, 35 ps setup and 8 ps hold uncertainty | placed WNS +55.16 ps slice, +14.65 ps statistics unit, +238.85 ps top; TNS 0 | trial placement, 7479767 |
| fabric clock | 2.0 ns, asynchronous | in the top's placed timing above; crossings bounded by set_max_delay | trial placement, 7479767 |
| scan shift | 10 ns | constraints only; shift mode not timed on a layout yet | none |
| throughput | 16 cycles per row | **32 cycles per row** (LANES = 1, open) | bench workload, 4fbf285 |
| port budgets | 500 ps in, 625 ps out, AHB 1,000 ps | in the SDCs; the early check passes at every level | CI, 7479767 |
| clock insertion and skew | 600 ps and 100 ps flat, NE corner entry | not built; two-lane partitions' first trees 300 to 335 ps inside a partition at SS | first clock tree, 7d21403 |
| top outline and channels | 2:1, channels at most 12 um | 450.36 x 225.18 um, channel 12 um, corridors 12 um | floorplan check, 7479767 |
| utilization (final) | slice 46%, statistics unit 50% | placed 43.1% and 42.4% (before the tree and routing) | trial placement, 7479767 |
| routing layers | partitions M1-M6, top M1-M7 | settings and pins checked | floorplan check, 7479767 |
| SLVT share | at most 25% at each level | 0% at every level after placement | trial placement, 7479767 |
| static IR drop | 1.5% per level (3% shared) | not run | none |
| scan chains | full scan, at most about 1,000 flops a chain | slice 645, statistics unit 806, top 516 (clk) and 93 (hclk) | floorplan check, 7479767 |
| cells | slice 22,000, statistics unit 22,000, top 10,000 | 18,983 (LANES = 1; 31,796 with 2), 39,031, 5,431 | synthesis, 4fbf285 and 7479767 |
| ECO 1 margin | setup margin on the max-select path | 382 ps slack without, 268 ps with the patch (synthesis, no wires) | statistics unit synthesis (Yosys and OpenSTA), 9b16707 |
| bench, coverage, mutants | sign-off bars | bench 16 of 16, 100% lines and branches, mutants caught 30/30 and 20/20 control (top), 29/30 and 17/20 (statistics unit), 30/30 and 16/20 (slice) | CI, 7479767 |

## Building and testing

The test command is `make ci` (CI calls it through `.ci/run`). It runs the model and
arithmetic unit checks, the sign-off command's source, bench, coverage and mutant checks at
every level, the slice through global placement with its constraint and supply checks, the
floorplan and scan check, and `signoff run --early` on every level. It needs the tools
installed on the build machine:

| tool | used for |
|---|---|
| `signoff` | the project's sign-off: every check of the specification's limits |
| OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD, Yosys (read_slang) and KLayout | synthesis, floorplan, placement and the later stages |
| the ASAP7 kit in the flow's platform | cells, SRAM views, technology |
| Verilator, Icarus Verilog | bench, arithmetic unit tests |
| Python 3 (standard library, docutils) | reference model, vector generators, document build |

Other useful targets (`LEVEL` is `smb_slice`, `smb_stats` or `smb_top`):

| command | result |
|---|---|
| `make synth LEVEL=smb_slice` | synthesized netlist under `build/smb_slice/` |
| `make place LEVEL=smb_slice` | placed database, one saved database per stage |
| `make place LEVEL=smb_top` | the partitions' views first, then the top |
| `make floorplan-check LEVEL=...` | floorplan, pin, layer and scan targets on the placed design |
| `python3 model/check_model.py` | reference model against float64 within its error bounds |
| `bash tests/fp_units/run.sh` | each arithmetic unit against the model |
| `python3 tests/gen_cases.py` | regenerates the bench vectors from the model |

`build/` is best made a link to a scratch disk before the first run.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `sim/` | the project's own simulation models of `fakeram_256x64` and `fakeregfile_64x64` |
| `model/` | the bit-exact reference model and its own check |
| `tb/` | the self-checking top-level testbench (twelve runs) |
| `tests/` | vector generators, `tests/cases/` (generated vectors), unit tests, CI and floorplan checks |
| `constraints/` | SDC files by level and mode (`func`, `shift`) |
| `flow/` | the flow: a shared Tcl library and each level's settings, floorplan, power grid and clock files |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `eco/` | the ECO patches |
| `runs/` | the run table, run records, layout pictures and report excerpts |
