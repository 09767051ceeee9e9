# Softmax merge buffer (Grosbeak-SMB)

The softmax merge buffer merges the online-softmax partial results of one tensor core of a
transformer training accelerator: per query row and key block it takes an FP32 maximum and
sum and the row's 128 FP32 partial outputs, keeps the running maximum, sum and accumulators
of 64 rows, and sends each finished row out as BF16 values O/l. It is built in ASAP7 for
800 MHz at SS (0.63 V, 100 C). The top level `smb_top` holds one statistics unit
`smb_stats` and four accumulator slices `smb_slice`, each hardened as a partition, with
18 SRAMs in all.

![Routed top level: statistics unit at the west, four slices in two rows around the central channel](runs/smb_top_routed.png)

**Release 1.2 is commit 3876475, and it is the current release.** `make signoff RELEASE=1` from
a clean clone of 3876475, with an empty `build/` and the default thread counts, passed 53 of 53
steps of both revisions in one invocation in 5 h 04 min on an idle host, and every level of both
revisions read SIGNOFF PASS under `signoff run --release`, with the rebuilt views equal to
`release/base/` and `release/eco/` and every figure equal to `runs/signoff.csv` (run record
"Release 1.2 run"). To rebuild release 1.2, check out 3876475 in a clean clone, make `build/` a
link to a scratch disk and run `make signoff RELEASE=1` there.

Release 1.1 is commit 18fec83 (run record "Release 1.1 run"); it rebuilds the same way from a
clean clone of 18fec83.

Release 1.0 is commit 2b1c177. To rebuild it, check out 2b1c177 in a clean clone, make `build/`
a link to a scratch disk and run `make signoff` there (its thread counts were `NUM_CORES` = 7
and `ECO_CORES` = 4); its record is the run record "Release 1.0 run: both revisions from a clean clone of b16c3ed", from a clean clone of
b16c3ed in three parts, the last at 2b1c177.

Changes from 1.1 to 1.2:

* `din_ready` stays high until a beat is taken. It applied the rule for the position after a
  taken beat whenever it was high, so a block's last beat offered only in every other cycle was
  never taken. `stat_ready` kept room for an entry at every edge at which it was high, with the
  same effect one entry short of a full queue. The bench's run `cold` holds the first and the
  directed bench `make stage-ready` the second.
* `ROWS` read during a core reset counts every row whose last beat left before `rst_n` fell. The
  fabric holds its copy from the second `hclk` edge of `CORE_RESET`, one edge later than before
  (bench run `reset_min`, 12 reset phases).
* The SRAMs' setup and hold checks are derated by 10% like their delays (specification,
  Clocks), at the partitions and in flat timing.
* The top's timing views give `clk` and `hclk` the insertion of every register and SRAM of the
  hierarchy. `write_timing_model` dropped the partitions' own trees from the arcs, and the 1.1
  fast view gave `clk` a minimum above its maximum. The view step now fails on such a view, and
  `make view-clock-check` holds the top's views to the flat clock check (integration notes,
  Using the views).
* The top's ECO 2 edit is written for the netlist of the repaired RTL.
* CI runs the ECO revision's source, bench, coverage and mutant checks at every level.

Open at 1.2: the top's ECO 2 maps 39 of its 41 cells onto the top's spares (no AO21 spare, and
the nearest free inverter 22.8 um from its site against a reach of 20 um). The ECO top's rebuilt
slices keep plain supply pins, as at 1.0.

Changes from 1.0 to 1.1 (area recovery and spare cells; design review F1 to F5):

* The arithmetic modules are synthesized inside their units, and each slice's output store
  holds 18 words with the 24 credits unchanged. At placement the statistics unit went from
  46,138 cells (6,436 tie cells, 5,623.8 um2) to 31,074 with 440 spares (3,970.5 um2), and the
  slice from 22,895 to 16,769 with 410 spares (2,289.5 um2); setup WNS at placement rose from
  +13.1 to +93.0 ps and from +43.4 to +89.1 ps (run record "Spare cells and flat arithmetic on trial placements",
  run record "Output store of 18 words").
* Every level carries spare cells in clusters on a 20 um grid and at the 1.0 ECO sites
  (integration notes, Spare cells). ECO 1 and the slice's ECO 2 of 1.0 map wholly onto the
  placed spares (run record "Release 1.0 ECOs mapped onto the spares of the 1.1 trial placement"), and the top's ECO 2 maps all 38 of its
  cells on the second full run's top, the farthest at 18.06 um against the 20 um reach
  (run record "Second full run on the 1.1 flow").
* The closing stage lifts the untouched clock nets' non-default rules for its region routes,
  routes a clock net that shorts a changed cell again with its rule, and routes each later round
  only over its own nets' extent: the slice's ECO closed in 26 min at four threads, against
  3 h 15 min in the 1.0 log (run record "Closing stage runtime: the clock tree's non-default rule in the region routes"). `make signoff` pins
  every step's threads within the 15 cores and records the host's load beside each step.
* The top's constraints hold the statistics unit's constant `scale_value[31]` at 0 by case
  analysis, and flat timing rejects a non-spare register without a clock.
* Figures of the release run against 1.0, setup at SS / hold at FF: slice +62.6 / +4.1 ps
  (+42.8 / +3.0), statistics unit +67.1 / +2.1 ps (+22.1 / +1.0), top +129.7 / +14.9 ps
  (+163.7 / +12.4); ECO revision +62.6 / +6.0, +27.3 / +5.4 and +128.1 / +14.8 ps (+42.8 / +5.3,
  +22.1 / +5.4, +162.9 / +13.4). Routed utilization 40.0% and 36.7% (45.6% and 49.7% at 1.0).
  The ECOs added 13, 21 and 57 cells, none moved.
* Open at 1.1: the statistics unit's ECO revision keeps +27.3 ps of setup at SS, on ECO 1's
  branch into the scale operand (+67.1 ps in the base); on placement parasitics that branch had
  +30.4 ps (+151.9 ps at 1.0), which a metal-only ECO 1 on the spares would need restored.
  Figures that rest on the typical-only SRAM
  views are estimates. The ECO top's rebuilt slices have plain, not special, supply pins in its
  database (as at 1.0).

Each slice has one FP32 lane (`LANES` = 1
in `rtl/smb_pkg.sv`), the lane count that brings the slice nearest its planned size, so the
block takes a beat every other cycle and merges a row in 32 cycles, the rate that the
requirements accept for one lane; `LANES` = 2 is supported by the RTL and merges a row in 16.

The RTL was frozen at commit 4fbf285 for release 1.0. Release 1.1 changes it once, for the
output store of 18 words (design review I6), and release 1.2 for the `din_ready`, `stat_ready`
and `ROWS` repairs above. A later RTL change needs a reason from a report, a
review or a failing test. The outlines that the routed cell areas give
at the planned utilization are in the specification (Floorplan, Outlines at RTL freeze).

## Targets and measured results

Every figure is from the release 1.2 run (run record "Release 1.2 run") unless the row names
another run. Release 1.1's figures are in its run record "Release 1.1 run".
A figure marked (estimate) rests on the SRAMs' Liberty views, which exist at the typical corner
only and are derated by 10% (specification, Clocks): a slack whose worst path starts or ends at
an SRAM, and every power and IR-drop figure.

Base revision:

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 1.25 ns, 35 ps setup and 8 ps hold uncertainty | setup WNS +55.9 ps slice, +86.3 ps statistics unit, +146.7 ps top's own paths, +55.9 ps flat; hold WNS +2.0 ps (estimate) slice, +1.6 ps (estimate) statistics unit, +14.8 ps top (at FF), +2.7 ps (estimate) flat | sign-off and flat timing |
| fabric clock | 2.0 ns, asynchronous | in the top's sign-off timing above; crossings bounded by set_max_delay | sign-off |
| scan shift | 10 ns | shift-mode setup met at every level (flat +812.1 ps at SS with 30% of the period outside); every chain of every level flushed in simulation | sign-off, flat timing and scan shift run |
| throughput | 32 cycles per row with one lane per slice (16 with two) | 32 cycles per row (LANES = 1); 16 with LANES = 2 in the bench | sign-off bench |
| port budgets | 500 ps in, 625 ps out, AHB 1,000 ps; partition budgets derived from the placed top | met at each level's sign-off | sign-off |
| clock insertion and skew | 600 ps and 100 ps flat, NE corner entry | 394.0 to 438.7 ps at SS (skew 44.7 ps); 257.1 to 308.0 ps at FF (skew 50.9 ps); clock slew and port-register skew pass at every level; the top's views within 0.7 ps (`clk`) and 3.1 ps (`hclk`) of the flat check | flat clock check, view clock check and sign-off |
| top outline and channels | 2:1, channels at most 12 um | 447.84 x 223.92 um (100,280 um2), channels 5.67 to 11.88 um | floorplan check |
| die area at RTL freeze | slice 13,500 to 13,800, statistics unit 12,900 to 13,190, top 98,000 to 100,300 um2 | 13,797.7, 13,181.2 and 100,280 um2 | sign-off goals |
| utilization (final) | slice 46%, statistics unit 50% | 40.1% and 36.7% after routing | floorplan check |
| routing layers | partitions M1-M6, top M1-M7 | settings, pins and supply shapes checked at every level | floorplan check |
| SLVT share | at most 25% at each level | 2.0% slice, 1.8% statistics unit, 5.3% top | floorplan check |
| static IR drop | 1.5% per level (3% shared) | 0.36% (estimate) slice, 0.91% (estimate) statistics unit, 1.19% (estimate) top (VDD; VSS lower) | sign-off |
| DRC, LVS | clean | DRC and LVS pass at every level | sign-off |
| scan chains | full scan, at most about 1,000 flops a chain | slice 601, statistics unit 781, top 516 (clk) and 94 (hclk), spare scan flops off the chains; every chain of every level traced and flushed (the top on its closed netlist) | floorplan check and scan shift run |
| cells | slice 22,000, statistics unit 22,000, top 10,000 | 15,085, 29,620, 5,413 top's own logic (sign-off's synthesized cell count, spares included) | sign-off |
| spare cells | clusters on a 20 um grid and at the 1.0 ECO sites, twice each ECO's use | every site at twice its 1.0 ECO's use by kind and clock at every level; the top's ECO 2 of this release maps 39 of its 41 cells onto the top's placed spares | `make spare-report` (slice and statistics unit tables equal to release 1.1's, the top's in `runs/excerpts/spares_smb_top_1.2.txt`) and `make spare-map LEVEL=smb_top REVISION=eco` on the placements of the full run on the 1.2 changes |
| bench, coverage, mutants | sign-off bars | bench items (the runs `cold` and `reset_min` among them), 100% lines and branches and the mutant bars pass at every level | sign-off |
| sign-off | SIGNOFF PASS at every level | every level PASS under `--release`: `smb_slice`, `smb_stats` and `smb_top` 31 checks each | sign-off |

ECO revision (ECO 1 in `smb_stats`, ECO 2 in `smb_slice` and `smb_top`):

| target | specification | measured | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS at every level | every level PASS under `--release`: `smb_slice_eco` (setup +55.9 ps, hold +5.2 ps (estimate)), `smb_stats_eco` PASS (+53.2 ps, +5.2 ps), `smb_top_eco` PASS (+146.8 ps, +15.5 ps), DRC and LVS pass, IR drop 0.36% (estimate), 0.91% (estimate) and 1.19% (estimate) | sign-off |
| flat timing and clock | as the base | timing PASS in `func` and `shift` at SS, TT and FF (`func` setup +53.2 ps at SS, hold +5.2 ps at FF); clock 394.0 to 438.7 ps at SS (skew 44.7 ps), 257.1 to 308.0 ps at FF (50.8 ps); the ECO top's views within 0.7 ps (`clk`) and 3.1 ps (`hclk`) of its flat check | eco flat timing and clock |
| ECO limits | at most 300 cells added or moved per partition; macros, outline, clock tree and ports frozen | ECO 1: 21 cells added; ECO 2: slice 12, top 64 (41 in the edit, the rest hold and slew repair); none removed, resized or moved; the frozen check passes at every level | sign-off's database comparison |
| ECO 1 margin | setup margin on the max-select path | release 1.0, routed at SS: loop +401.7 ps before and +395.2 ps after ECO 1; in the full run on the 1.2 changes +268.2 ps before and +261.7 ps after ECO 1, and the revision's worst setup path at SS is ECO 1's branch `u_scale/compare_state` to `u_scale/operand_smaller[31]`, at +53.2 ps | release 1.0 run; `make loop-report` on the full run on the 1.2 changes (`runs/excerpts/loop_report_1.2.txt`) |
| equivalence | the layout equals the changed RTL | equiv check passes at every level of the revision | sign-off |
| scan and four-state | chains flushed on the ECO netlists | scan shift and four-state runs pass on the ECO netlists | scan shift and four-state runs |

## Building and testing

The test command is `make ci` (CI calls it through `.ci/run`). It runs the model and
arithmetic unit checks, the four-state reset run of the top's RTL, the output store peak, the
statistics unit's own bench, the sign-off command's source, bench, coverage and mutant checks at every level of both revisions (the ECO revision on the RTL and bench patched by `eco/*.patch`), the slice through global placement with its constraint and supply checks, the
floorplan and scan check, and `signoff run --early` on every level, in four lanes side by side
(about 16 minutes on an idle build machine, 21 on a loaded one). It needs the tools installed on the build machine:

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
| `make finish LEVEL=smb_slice` | routed database, final netlist and GDS |
| `make views LEVEL=smb_slice` | a level's abstract and one Liberty view per corner, from the routed database (also `smb_stats`, `smb_top`) |
| `make handoff` | every level's GDS, LEF, Liberty and SPEF per corner, netlist and SDC by mode under `build/handoff/` (`REVISION=eco`: `build/eco/handoff/`), from the final databases, views and sign-off runs |
| `make handoff-bad` | shows that the collection refuses SPEF from a sign-off run on another database |
| `make release-views` | copies every level's LEF and Liberty views into `release/REVISION/`, to be committed with a release |
| `make cell-report LEVEL=... CHECK_STAGE=3_place` | cells, tie cells, taps and spares of a database, with their area |
| `make spare-report LEVEL=... CHECK_STAGE=3_place` | the level's spares by site, kind, threshold voltage and clock, held to twice the 1.0 ECOs' use (`make spare-report-bad` shows it failing) |
| `make spare-map LEVEL=...` | the level's 1.0 ECO scripts mapped onto the placed spares, metal only; fails on a cell without a spare within reach (`make spare-map-bad LEVEL=smb_stats`) |
| `make congestion-map LEVEL=... CONGESTION_STAGE=4_cts` | the level routed globally again, with its congestion report and heat map |
| `make floorplan-check LEVEL=... CHECK_STAGE=6_final` | floorplan, pin, layer, SLVT, utilization and scan targets |
| `make synth LEVEL=smb_stats REVISION=eco` | the ECO revision's netlist, synthesized from a copy of the RTL with `eco/*.patch` applied, under `build/eco/` |
| `make eco LEVEL=smb_slice REVISION=eco` | the ECO revision's layout: the base's routed database with the level's edit scripts `eco/LEVEL_eco*.tcl` |
| `make close-gds LEVEL=smb_top REVISION=eco` | merges a closed level's GDS again from its own database, for a top whose partition layouts changed after its closing stage |
| `make loop-report LEVEL=smb_stats` | the max-select loop's worst routed setup path at SS before and after ECO 1, on sign-off's parasitics, with the cells that the ECO added and their distance to the loop |
| `make loop-report-bad LEVEL=smb_stats` | shows that the loop report stops on renamed loop registers and on a SPEF of another database |
| `make eco-bench-bad` | the ECO revision's protocol and repeat runs against planted faults in `tests/cases/`, each of which must fail |
| `signoff run signoff/smb_slice_eco.toml` | sign-off of the ECO revision at one level (also `smb_stats_eco`, `smb_top_eco`) |
| `make signoff` | every level rebuilt to GDS, then `signoff run` at each level and the project's own checks; the ECO revision is edited, signed off and checked the same way in a lane of its own, which starts once the base's partitions are routed and runs beside the base's top, its top starting from the base's closed top; each step's threads are pinned so that steps that can run together stay within 15 (`STATS_CORES` 8, `SLICE_CORES` 6, `TOP_CORES` 7, `TOP_CLOSE_CORES` 9, `ECO_CORES` 2 for each ECO partition, `ECO_TOP_CORES` 6, sign-off `-j` 3 for partitions, `TOP_SIGNOFF_JOBS` 5, `ECO_TOP_SIGNOFF_JOBS` 7), and the host's load is sampled each minute into `build/signoff_run/load.txt` and shown beside each step; each step's start, end and duration go to `build/signoff_run/steps.txt`; `REVISIONS=base` stops after the base revision and `REVISIONS=eco` runs only the ECO revision's steps on a base built there before (or still being built by a run whose step folder `AWAIT_BASE` names; `SIGNOFF_OUT` sets this run's folder, and `ECO_FROM=signoff` starts at the ECO partitions' sign-off, on partitions edited before, `ECO_FROM=top_again` at the second pass of the ECO top's closing stage and `ECO_FROM=top_written` after that pass has written its database; `BASE_FROM=close` starts the base at the top's closing stage, on levels built before), `RECORD=1` writes the figures to `runs/signoff.csv`, `RELEASE=1` judges every level under `signoff run --release` (an open item then fails), `DRY=1` prints the steps' commands without running them |
| `make flat-sta` | flat timing in every mode and corner, and flat clock insertion and skew from the `clk` port |
| `make close LEVEL=...` | closing ECO on the routed database: edit scripts in `ECO_TCL`, clock slew and hold repair, at most `CLOSE_MAX_CHANGES` (300) changed instances, only the changed nets routed again; writes `7_close.odb`, `.sdc`, `.v`, `.gds` and the list `close_changes.txt` |
| `make close-compare LEVEL=...` | the wires of every net in `6_final.odb` and `7_close.odb`, with the nets that differ held to the list |
| `make close-compare-bad LEVEL=...` | shows that the comparison rejects a closed database with one unlisted net taken apart |
| `python3 tests/scan_shift/scan_shift.py LEVEL` | shifts a pattern through every scan chain of a final netlist |
| `python3 tests/four_state/four_state.py` | four-state run of the top from unknown state; `--netlist` runs the final netlists |
| `python3 model/check_model.py` | reference model against float64 within its error bounds |
| `bash tests/fp_units/run.sh` | each arithmetic unit against the model |
| `python3 tests/gen_cases.py` | regenerates the bench vectors from the model |
| `make store-peak` | every slice's output store peak in the backpressure run, held to the 18 words that the credits leave |
| `make stats-bench` | the statistics unit's own bench (`tb/smb_stats_tb.sv`) on its RTL |
| `make stage-ready` | the statistics port's staging queue alone, with entries offered in single cycles and withdrawn (`make stage-ready-bad` shows it failing on two wrong room rules) |
| `make view-clock-check` | the top's slow and fast `clk` and `hclk` tree paths against the flat clock check of the same revision, within 10 ps (`make view-clock-check-bad` and `make view-tree-bad` show both view checks failing on the release 1.1 top views) |

`build/` is best made a link to a scratch disk before the first run.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `sim/` | the project's own simulation models of `fakeram_256x64` and `fakeregfile_64x64` |
| `model/` | the bit-exact reference model and its own check |
| `tb/` | the self-checking top-level testbench (twelve runs) and the statistics unit's own bench |
| `tests/` | vector generators, `tests/cases/` (generated vectors), unit tests, CI and floorplan checks |
| `constraints/` | SDC files by level and mode (`func`, `shift`) |
| `flow/` | the flow: a shared Tcl library and each level's settings, floorplan, power grid and clock files |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `eco/` | the ECO revision's RTL patches and gate-level edit scripts |
| `eco/release-1.1/` | the top's ECO 2 edit for the netlist of releases 1.0 and 1.1, which runs as `eco/smb_top_eco2.tcl` at commit 18fec83 (and 2b1c177); neither the build nor CI reads it |
| `runs/` | the run table, run records, layout pictures and report excerpts |
