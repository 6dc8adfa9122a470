# Band rotation codec

The band rotation codec (BRC) decodes compressed portrait bands from a printer's host controller, turns each band by 90 degrees and encodes it again as a half-resolution base layer and a differential layer for the engine controller. It is one IHP SG13G2 chip: a 106 MHz core of about 44,000 logic cells, eight SRAM macros and 78 pads, built here from SystemVerilog RTL through placement, the clock tree and routing with this repository's own flow after OpenROAD-flow-scripts synthesis.

![Run 18's final database: SRAM macros in blue with their names, each unit's flip-flop region in its own colour, other logic in grey, pads in dark grey (make picture)](doc/layout.png)

The design is **not signed off**. Release 1.3, the ECO-ready base, was built by its release run, run 18 (commit `19b415b`, runs/r18_release_1_3.rst), from a clean clone with one `make signoff`. Its layout meets every release 1.3 target and every project check passes, but the sign-off command ended SIGNOFF FAIL on the clock-domain crossing list alone: synthesis kept the input FIFO read pointer's top bit, which its Gray and binary forms share, under the name `rd_bin[4]`, which the list did not hold. The list was corrected after the run, and the sign-off command run again on run 18's unchanged build ended SIGNOFF OPEN with 29 checks passed, but no release run from a clean checkout has yet used the corrected list. Mutants (23 of 30) and the routing layer check's tool row stay open, both listed in `signoff/pending`. The hand-off views, `doc/handoff.rst`, `doc/pinout.rst`, `doc/bist_record.rst` and `doc/integration.rst` describe run 18's layout, and its base fingerprint is committed as `signoff/fingerprint/brc_chip_base.txt`.

Release 1.4, the metal-only change that adds the band-closed interrupt and revision 0x02, is on main and not released. It has been tried on a development build whose layout is run 18's byte for byte (runs/r18_release_1_3.rst, Release 1.4's change on this base); its release run builds both revisions with one `make signoff`.

## Release 1.3

Release 1.3 makes the base ready for a metal-only change (`doc/floorplan.rst`, Spare cells and metal revision; review rows F1 to F5 in `doc/design_review.rst`). It keeps release 1.0's pins, pin order and outline and the locked testbench.

- 83 spare groups of 17 cells (272 um2 each): two `sg13g2_sdfrbpq_1`, eleven gates for the usual metal changes, a tie-low and a tie-high cell and two unconnected `sg13g2_antennanp`. They are fixed on their rows right after global placement; the 1024x32 macro's north side is seeded with seven of them, because its axis lies at the edge of the 200 um reach.
- The spare flip-flops are sinks of the ungated `clk` tree and members of the four scan chains (1,969, 1,969, 1,968 and 1,968 flip-flops), with D low and reset inactive.
- ID[7:0] comes from `rtl/brc_revision.sv`, one kept tie cell a bit and a spare of the other value beside it; equivalence and the RTL match pass on the final netlist with the spares and the tie cells.
- No clock wire crosses an SRAM north to south, so after the tree builder each load that it left behind a macro, where the way round is over 250 um longer than the straight one, moves to a tree net of the same root that reaches it clear of the macros, keeping its levels (10 groups in run 18). The electrical ECO feeds a far register clock pin that still reads over 150 ps the same way, and the shift ECO's hold repair runs after it.
- `scripts/eco_fit.tcl` counts release 1.4's change (2 flip-flops and 15 gates from groups 24, 38, 43 and 59) against the groups within 400 um of the register file and passes with every group drawn from keeping a flip-flop and a gate; `scripts/check_spares.tcl` checks the groups, the spare flip-flops' clocks and chains and the revision cells; `scripts/fingerprint.sh` writes the base fingerprint and fails on a changed layout.

![Run 18's spare groups and revision tie cells (make spares-picture)](doc/spares.png)

Release 1.3's targets, on run 18's final layout:

| Figure | Run 16 | Release 1.3 target | Run 18 | Verdict |
|---|---|---|---|---|
| spare groups with flip-flops | none | every group | 83 of 83 | met |
| spare share of cell area; farthest point from a group | 1.95%; 199.8 um | 1.8 to 2.5%; at most 200 um | 2.28%; 199.9 um | met |
| spare flip-flops on the ungated tree and on the chains | none | all | 166 of 166 | met |
| revision bits from kept tie cells | none | ID[7:0] | ID[7:0], reading 0x01 | met |
| latest `clk` register, slow | 3.042 ns | at most 3.5 ns | 3.140 ns | met |
| spread over every `clk` register, slow, `func` and `shift` | 0.387 and 0.389 ns | at most 0.5 ns | 0.461 and 0.461 ns | met |
| port registers from their clock's mean, slow | 0.030 ns, no ECO delay buffer | at most 0.3 ns, with none | 0.063 ns, with none | met |
| clock network power, workload, typical | 25.61 mW | at most 32 mW | 26.41 mW | met |
| worst setup, `func` and `bist`, slow | +0.224 ns | at least +0.10 ns | +0.333 ns | met |
| hold, every mode and corner | +0.052 ns | met | +0.057 ns | met |

The spread is wider than run 16's because the electrical ECO split the trunk spoke to the column's north tap, which put one more buffer ahead of that whole region; the worst clock pin reads 0.148 ns against 0.150. Run 17 (runs/r17_release_1_3.rst), the first release run, stopped in detailed routing; three development builds after it fixed a hold miss behind the electrical ECO's clock splits, clock wires laid across SRAMs to loads behind them, an antenna ratio that no diode could mend and an SRAM output that the metal fill took over its limit.

## Release 1.2

Release 1.2 is commit `00794a8`, layout run 16 (runs/r16_release_1_2.rst). Its sign-off run ended SIGNOFF OPEN with mutants and the routing layer check's tool row open, and its routed utilization, 50.94%, was listed under the band. It replaces the tree builder's default `clk` tree with a planned one (`doc/floorplan.rst`, Clock tree; review rows E1 to E5 in `doc/design_review.rst`). It changes no RTL, no testbench, no constraint and no stage before the tree, and keeps release 1.0's pins, pin order and outline.

- A trunk of `sg13g2_buf_16` runs from the pad to a hub in the south strip and on to one tap in each of six regions (west, east, north and south of the band-buffer column, and its two pin channels), in stages of at most 700 um along paths that cross no macro.
- The datapath clock gate is cloned beside each tap, so gated and ungated registers share the trunk down to their region's tap. Equivalence and the RTL match pass on the netlist with the clones.
- The tree builder builds only the leaf trees, of at most 8 sinks on `sg13g2_buf_8`, with `sg13g2_buf_16` above them. Each branch root is then delayed to its target at slow: the latest register branch, less each SRAM port's own interval (0.7 ns; none for the decoder's state SRAM), and less each clock multiplexer's own tree for `shift`.
- Nothing is reconnected after the tree is built, no buffer pitch is fixed, and no blanket pass buffers clock wires. The electrical ECO splits a clock net only where its loads read over 150 ps at slow on the routes.
- `scripts/check_clocks.tcl` reports the tree at slow and fast, in `func` and `shift` (gated, ungated and per region, each SRAM port's interval, port registers, the slew at every pin of the tree) and judges the release targets; `make clock-picture` and `make clock-inventory` draw and count the tree.

![Run 18's clock tree over the floorplan, release 1.2's planned tree with release 1.3's spare flip-flops: trunk, taps, gate clones, SRAM port gates and leaf buffers (make clock-picture)](doc/clock_tree.png)

Release 1.2's targets, on run 16's final layout (runs/r16_release_1_2.rst):

| Figure | Run 13 | Release 1.2 target | Run 16 | Verdict |
|---|---|---|---|---|
| latest `clk` register arrival, slow | 6.29 ns | at most 3.5 ns | 3.042 ns | met |
| spread over every `clk` register, gated and ungated, slow, `func` | 2.32 ns | at most 0.5 ns | 0.387 ns (`shift` 0.389 ns) | met |
| port registers from their clock's mean, slow | 0.124 ns, with 33 ECO delay buffers | at most 0.3 ns, with none | 0.030 ns, with none | met |
| clock network power, workload, typical | 53.50 mW | at most 32 mW | 25.61 mW | met |
| worst setup, `func` and `bist`, slow | +0.043 ns | at least +0.10 ns | +0.224 ns | met |
| hold, every mode and corner | +0.036 ns | met | +0.052 ns worst (`func` and `bist`, fast) | met |

The setup target took two routed attempts. Run 15, the first release run, read +0.060 ns: its worst path runs from the transposer's `bit_index` in the west region to `rot_data` in the east through a fanout buffer and placement buffers of 0.7 to 1.0 ns each, and the routed timing ECO repaired setup to a margin of 0.05 ns only. Run 16 repeats run 15 with that margin raised to 0.2 ns; its stages up to detailed routing are byte for byte run 15's, and the ECO's second pass upsized the select chain's buffer and gate.

## Earlier releases

- Run 15, commit `8024cd5` (runs/r15_release_1_2.rst), was release 1.2's first release run: the same tree, and setup +0.060 ns against the +0.10 ns target.
- Release 1.1 is commit `9033c92`, layout run 13 (runs/r13_release_1_1.rst): the typical-line copy at 80 cycles a full-width line; SIGNOFF OPEN with mutants and the routing tool row open. The electrical ECO change after it is in runs/r14_electrical_sites.rst.
- Release 1.0 is commit `359a11c`, layout run 11 (runs/r11_release_run.rst): SIGNOFF OPEN with the same two rows; its copy took 88 cycles a line.

## RTL freeze

The RTL was frozen at commit `e3ea227`, the RTL of run 7. After freeze an RTL change needs a reason from a report, a review or a failing test. Five have been made since, all in `rtl/` and all covered by the unit benches, the bench and the four-state check:

- Every BIST collar keeps its own registers beside its macro (`26d8b24`), because flat synthesis had merged them into one expect register whose fan-out across the die missed setup (run 8's ECO report, RSZ-0075).
- A datapath clock gate closes while BIST holds the core in reset (`10fccdc`), because BIST drew 107.53 mW against the workload's 96.751 mW (run 7's BIST power report).
- ID[7:0] comes from one kept tie cell a bit behind `rtl/brc_revision.sv` (`9c4f02f`), because synthesis had folded the revision byte into the register file's read logic, so a metal-only change could not give a revised part its own revision (the review of the ECO-ready base, rows F1 to F5 of `doc/design_review.rst`). ID still reads 0x42524301.
- The decoder clears its unsettled-line flag when an image ends or a header starts the next (`1f4779c`), because an image ended by an input-port reset with its last line decided but not settled left the flag set, and the next image that ended before its coder ran closed a band of 63 lines (the decoder unit bench's `unsettled_reset` run).
- The decoder forgets the previous image's last band-buffer write at a header (`dc1f792`), because a copy could take that write as proof that its source word was written and read a word still in the write queue (the decoder unit bench at 48 lines). At chip level the band buffer takes every write at once, so the bench on the whole chip did not show it.

The core and die outline is frozen with it, sized so that run 7's routed cell and macro area (2,614,704 um2) fills 52% of the core:

| | width (um) | height (um) |
|---|---|---|
| core | 2342.40 | 2147.04 |
| die | 3062.40 | 2872.80 |

## Targets and results

Every row is release 1.3's, from run 18, the release run (runs/r18_release_1_3.rst), unless it says otherwise; release 1.2's figure (run 16) stands in brackets where it differs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Decoder throughput, dense halftone | at least 499.5 pixels per 1000 cycles | 499.9 | bench `test=workload`, run 18's sign-off run |
| Typical-line copy | 64 pixels a cycle (80 cycles a 5,120-pixel line) | 80.0 cycles a line with the transposer idle and busy; every width held to max(N, 4), plus one where N >= 7 and N mod 4 = 3 | bench `test=copy`, run 18's sign-off run |
| Bench runs | all pass, on RTL and netlists | 16 of 16 on RTL; gatesim passes (22 of 22) on the synthesized and final netlists | run 18's sign-off run |
| Coverage | 90% of lines and branches | 97.6% of lines, 95.5% of branches | run 18's sign-off run, and CI |
| Mutants | 85% of 30, 70% of 20 in control | all: 23 of 30 (76.7%), open; control 18 of 20 (90%) | run 18's sign-off run |
| Cells | about 32,000 (ceiling 64,000) | 57,916 cells after synthesis (57,848), 43,914 of them counted by the size check, which passes | run 18's sign-off run |
| Setup, slow, 1.08 V, 125 C, 5% OCV | met in func, shift and bist | +0.333 ns (func and bist; +0.224), over the +0.10 target; shift +12.379 ns | run 18's sign-off run |
| Hold, every corner | met | +0.057 ns worst (shift, fast; +0.052); func and bist +0.064 ns at fast | run 18's sign-off run |
| Clock-domain crossings | every crossing with a listed scheme and its structure | one unlisted in run 18, the FIFO read pointer's top bit renamed `rd_bin[4]` by synthesis; 12 of 12 on run 18's build after the list was corrected, in the sign-off command run again on that build (SIGNOFF OPEN) | run 18's sign-off run and its repeat |
| Clock-pin slew | 150 ps at typical (sign-off); 150 ps at every pin of the tree at slow and fast (own check) | the sign-off clocks check passes (27 of 27); own check over every pin of the tree: worst 0.148 ns at slow and 0.090 ns at fast (0.141 and 0.081) | run 18's sign-off run, `scripts/check_clocks.tcl` |
| Port registers near the clock mean | sign-off 0.5 ns; own check 2% of the period or 300 ps | the sign-off clocks check passes; own check, `clk`: within 0.063 ns at slow and 0.019 ns at fast, with no ECO delay buffer (0.030 and 0.007 ns) | run 18's sign-off run, `scripts/check_clocks.tcl` |
| Clock insertion delay and skew, `clk` | release 1.2: latest at most 3.5 ns, spread at most 0.5 ns at slow | 2.680 to 3.140 ns, 0.461 ns over all registers at slow in func and shift (2.654 to 3.042, 0.387); 1.133 to 1.351 ns at fast | run 18, `scripts/check_clocks.tcl` |
| Utilization, routed | 52% within one point | 51.02%, inside the band (50.94%, under it): the spare groups added 1,411 cells | run 18, `scripts/check_final.tcl` |
| Spare cells | about 2%, every point within 200 um | 2.28%, 199.9 um, a spare flip-flop in every group (1.95%, 199.8 um, none) | run 18, `scripts/check_spares.tcl` |
| Decap | at least 60% of empty row sites | 73.5% (75.5%) | run 18, `scripts/check_decap.tcl` |
| TopMetal2 wide-line spacing | 5 um where lines over 5 um run side by side for over 50 um | closest 5.000 um | run 18, `scripts/check_tm2_spacing.py` |
| Signal routing layers | Metal2 to Metal5 | 0 signal shapes above Metal5 on 58,418 routed nets (the sign-off command's own count is the listed tool row) | run 18, `scripts/check_routing.tcl`, run by hand after the run |
| IR drop | at most 1.6% per rail at the workload's power | VDD 0.40%, VSS 0.53% (6.4 mV) (0.46% and 0.52%), estimates on the SRAMs' abstract views | run 18's sign-off run |
| Power, workload | reported | 79.38 mW at typical, of it clock 26.41, sequential 31.51, SRAM macros 11.17, pads 7.19, combinational 3.09 (estimates; 77.83) | run 18's sign-off run |
| BIST power | below the workload's | 42.19 mW at typical while a band-buffer pair is under test, 0.53 of the workload's 79.38 mW (40.44 mW, 0.52) | `tests/gates` bist-power on run 18's final netlist |
| Electrical | every pin within its limits | passes at every corner and mode (28 of 28) | run 18's sign-off run |
| Antenna | clean | clean | run 18's sign-off run |
| DRC | clean, no waiver | clean (3 of 3) | run 18's sign-off run |
| LVS | clean | clean (27 of 27) | run 18's sign-off run |
| Frozen pins, pin order and outline | release 1.0's | unchanged (3 of 3) | run 18's sign-off run |
| Scan | four chains within one flip-flop, shift simulation on the final netlist | 4 chains of 1,968 and 1,969 with the 166 spare flip-flops on them; the shift simulation passes on run 18's final netlist, and fails on a copy with one link cut | `scripts/check_spares.tcl`, tests/gates |
| Memory BIST | every macro, done and fail on pads, on the final netlist | passes on run 18's final netlist in 30,253 cycles; a stuck bit in the differential-state SRAM reports fail, mask bit 22 | doc/bist_record.rst |

## Using the repository

The one test command, which CI runs, is

    .ci/run

It installs what it needs, then runs `make ci`: the reference model's tests, the unit benches, the top-level bench through the sign-off command (with mutants), coverage, the four-state check, the flow from synthesis through detailed placement, the floorplan check and the early sign-off run.

| Command | What it does |
|---|---|
| `make model-test` | reference model tests (pytest) |
| `make cases` | writes `tests/cases/` from the model |
| `make unit` | unit benches of every RTL unit |
| `make bench` | `signoff run signoff/brc_chip.toml --only lock,design,bench,mutants` |
| `make xcheck` | four-state Icarus check of the control outputs after reset |
| `make place` | synthesis, floorplan, macros, scan, power grid, the spare groups, placement and scan stitching |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make coverage` | `signoff run --only coverage` |
| `make final` | clock tree, repair, routing, decap, the routed timing ECO (two func passes), the electrical ECO with tie sharing, hold in shift, fill and the sealed GDS |
| `make views` | the hand-off views in `build/flow/views/`: GDS, LEF abstract, Liberty and SPEF at slow, typical and fast, SDC for func, shift and bist, the routed, power-aware and scan-inserted netlists |
| `make pinout` | writes `doc/pinout.rst` from the final database |
| `make check-pinout` | fails where `doc/pinout.rst` differs from the final database |
| `make handoff` | lists every hand-off view with its checksum in `doc/handoff.rst`, and fails on a missing one |
| `make frozen-start` | writes the frozen check's start file (release 1.0's pins, pin order and outline) from a floorplan database, `build/flow/2_floorplan.odb` unless `FROZEN_ODB` names another |
| `make picture` | draws `doc/layout.png` from the final database (`scripts/layout_picture.tcl` and `.py`) |
| `make clock-picture` | draws `doc/clock_tree.png`, the clock tree over the floorplan, from the final database |
| `make clock-inventory` | prints the clock tree's levels, cells by size and routed wire by layer from the final database |
| `make spares-picture` | draws `doc/spares.png`, the spare groups and the revision tie cells, from the final database |
| `make fingerprint` | writes the base fingerprint of the final layout (`scripts/fingerprint.sh`) to `build/fingerprint/base.txt` |
| `make check-fingerprint` | compares the final layout with the released base's fingerprint, `signoff/fingerprint/brc_chip_base.txt`, and fails on any difference |
| `make eco-bench` | applies `eco/rtl.patch` and `eco/tb.patch` (release 1.4's band-closed interrupt) to copies in `build/eco/src` and runs the bench on them through `signoff/brc_chip_eco.toml` |
| `make eco-layout` | compares the rebuilt base with the committed fingerprint, takes release 1.4's spares (`scripts/eco_fit.tcl`), wires the change, moves revision bits 0 and 1, routes and fills (`flow/scripts/metal_eco.tcl`) and streams the sealed GDS to `build/eco/flow` |
| `make eco-views` | the metal revision's hand-off views in `build/eco/flow/views/` (as `make views`, without the scan-inserted netlist) |
| `make eco-signoff` | `signoff run signoff/brc_chip_eco.toml -j ECO_THREADS --record` on the metal revision, then `scripts/signoff_checks.sh` with `LAYOUT=revision` |
| `make eco-picture` | draws `doc/eco_spares.png`, the spares that the metal change took and its new wires, from the metal revision's database |
| `make eco-handoff` | lists the views of both revisions with their checksums in `doc/handoff.rst`, after `make signoff` |
| `make base-signoff` | the whole `signoff run signoff/brc_chip.toml -j BASE_JOBS --record` on the base, then `scripts/signoff_checks.sh` (the fit of release 1.4's change on the tree stage, spares, decap, utilization, clocks at slow and fast in func and shift with the release targets, TopMetal2 spacing, signal routing layers, pinout, the base fingerprint, scan shift, BIST and BIST power on the final netlist) |
| `make signoff` | both revisions from a clean checkout: the base's filled GDS and views, then `make base-signoff` (8 jobs) beside `make eco-views eco-signoff` (7 threads); fails where any check fails. Each sign-off run holds about 14 GB in its main process besides its tools, so two side by side need more than this 47 GB machine has: add swap first (a 32 GB swap file served) |

Each flow stage reruns when the checksum of its scripts and inputs changes, not their dates. `signoff run signoff/brc_chip.toml -D flow_dir=DIR` judges a build in another folder.

Required tools: `signoff` (the project's sign-off command, which is not part of this repository and whose checks the project does not repeat), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with pytest.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; `brc_chip` is the top with its pads |
| `tb/` | the top-level testbench |
| `model/` | the reference model in Python |
| `tests/` | model tests, generated cases, unit benches, gate-level and four-state checks |
| `constraints/` | SDC for the modes `func`, `shift` and `bist` |
| `flow/` | synthesis settings and the flow's stages |
| `scripts/` | checks of the placed and routed design |
| `signoff/` | sign-off configuration, locked limits and the open items |
| `doc/` | specification, interface, floorplan, integration notes, design review, BIST record |
| `runs/` | the table of flow runs and a record of each run that decided something |
