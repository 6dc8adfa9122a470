# Band rotation codec

The band rotation codec (BRC) decodes compressed portrait bands from a printer's host controller, turns each band by 90 degrees and encodes it again as a half-resolution base layer and a differential layer for the engine controller. It is one IHP SG13G2 chip: a 106 MHz core of about 44,000 logic cells, eight SRAM macros and 78 pads, built here from SystemVerilog RTL through placement, the clock tree and routing with this repository's own flow after OpenROAD-flow-scripts synthesis.

![Run 13's final database: SRAM macros in blue with their names, each unit's flip-flop region in its own colour, other logic in grey, pads in dark grey (make picture)](doc/layout.png)

The design is **not signed off**. Release 1.1 is commit `9033c92`, whose layout is run 13 (runs/r13_release_1_1.rst). Its `make signoff` ended SIGNOFF OPEN with two items open, both in `signoff/pending`: the mutation score (23 of 30, bar 85%) and the routing layer check's tool row; every other sign-off check passed, among them setup and hold in every mode at every corner, electrical, clocks, IR drop, DRC, LVS, antenna and the frozen pins and outline, and `scripts/signoff_checks.sh` passed. The hand-off views, `doc/handoff.rst`, `doc/pinout.rst`, `doc/bist_record.rst` and `doc/integration.rst` describe run 13's layout.

## Release 1.1

What changed, against release 1.0:

- The decoder decodes S(y+1) while it copies line y, starts the reads of a typical line y+1 in the cycle after line y's last read, and holds each copy read only until its source word has been written. A typical line takes max(N, 4) cycles, plus one where N is at least 7 and N mod 4 = 3, with N = ceil(W/64): 80 at 5,120 pixels (`doc/specification.rst`, Line sequence and Throughput; review rows D1 to D4 in `doc/design_review.rst`).
- A copied line is settled once the next line's symbol is decided, and a stripe's last line keeps the coder until it is settled, so a host that pauses before the end marker no longer loses the line (D2, D4).
- The bench holds the copy to the formula (full width with the transposer idle and busy, every N mod 4, lines of one to three words), times a band change and stripe ends, checks cut streams and a pause before the marker against the model, and sweeps an input-port reset, ABORT and BIST over a line change. A slow-host run catches a state-word bypass fault that no run saw before.
- `doc/interface.rst` states when each SRAM port's MEN is asserted and when each clock gate is open, and RTL assertions check it in every simulation of the RTL.
- The sign-off configuration has a `[frozen]` table that holds the pins, their order and the outline to release 1.0's (`signoff/frozen/`, `make frozen-start`).
- Flow, each change with its cause in runs/r12_release_1_1.rst and runs/r13_release_1_1.rst: the func ECO delays the clocks of registers that capture a late macro clock and brings the `clk` port registers to the clock's mean arrival, and runs a second pass on the extraction of its own routes; the electrical ECO lists its pins with a 15% capacitance margin, places each SRAM output buffer on the free sites nearest its pin, and shares tie cells (up to 8 loads within 20 um), which gave back 0.27 point of utilization.

Run 13, the release run, was made in a fresh clone with an empty build folder: the stages to detailed routing at `979b859`, then the same clone at `b731f5f` (which changes only the routed ECO scripts) with one `make signoff THREADS=10`. Its databases up to detailed routing are byte for byte run 12's. Its figures:

- bench 16 of 16, gatesim 22 of 22, coverage, equivalence and the RTL match passed; the typical-line copy takes 80.0 cycles a full-width line with the transposer idle and busy (release 1.0: 88);
- setup +0.043 ns and hold +0.036 ns worst over every mode and corner (release 1.0: +0.067 and +0.041); electrical limits, clock-pin slew (88.75 ps), port registers within 0.118 ns of the clock mean (limit 0.5), IR drop (VDD 0.48%, VSS 0.87%), DRC, LVS and antenna clean;
- utilization 52.79% (release 1.0: 52.91%), spares 1.94%, decap 74.6%, BIST on the final netlist and BIST power (43.60 mW, 0.41 of the workload's 105.89 mW) passed.

Still open in release 1.1:

- Mutants: 23 of 30 caught (76.7%, bar 85%); the seven survivors change nothing at the ports and are listed in `signoff/pending` with their reasons.
- The routing layer check's tool row: it counts the 58 signal ports' bond-pad pins on TopMetal2 as routing above Metal5, as in release 1.0.
- Weaknesses of the flow, in the record: the electrical ECO's free-site search counted a row that a keep-out covers in part as free (the legalizer then moved 16 buffers by up to 60.6 um; changed after the release, below), and the second func pass closed setup with three resizes, below zero on its own estimate.

## After release 1.1

One flow change has landed since the release; release 1.1's layout, views and hand-off are still run 13's.

- The electrical ECO shares the tie cells before it places the SRAM output buffers, so the sites of the ties that it removes count as free, counts a row as taken from the one that holds a keep-out's bottom edge, and puts decap on a removed tie's place only where it is still free after legalization (runs/r14_electrical_sites.rst).
- Run 14, a copy of run 13's build rerun from that stage on, with a whole sign-off run (no `--record`) and `scripts/signoff_checks.sh`: the legalizer's largest move in the stage fell from 60.6 to 10.6 um, the buffered SRAM output nets' worst capacitance at slow from 31.5 to 20.5 fF, and every other figure stayed within noise of run 13's (setup +0.042 ns, hold +0.036 ns, utilization 52.79%). It ended SIGNOFF OPEN with the same two rows open, and the own checks passed.
- Tried again on run 13's build with no change: the routing check alone gives the same tool row; the mutation check with `patience = 4` gives the same 23 of 30, since its proofs keep their 20 s CPU limits.

## Release 1.0

Release 1.0 is commit `359a11c`, whose layout is run 11 (runs/r11_release_run.rst): one `make signoff THREADS=12` from a clean clone of `77b5b7b` with an empty build folder, which ended SIGNOFF OPEN with mutants (23 of 30) and the routing layer check's tool row open, and passed `scripts/signoff_checks.sh`. Its typical-line copy took 88 cycles a full-width line against the requirement's 80.

## RTL freeze

The RTL was frozen at commit `e3ea227`, the RTL of run 7. After freeze an RTL change needs a reason from a report, a review or a failing test. Two have been made since, both in `rtl/` and both covered by the unit benches, the bench and the four-state check:

- Every BIST collar keeps its own registers beside its macro (`26d8b24`), because flat synthesis had merged them into one expect register whose fan-out across the die missed setup (run 8's ECO report, RSZ-0075).
- A datapath clock gate closes while BIST holds the core in reset (`10fccdc`), because BIST drew 107.53 mW against the workload's 96.751 mW (run 7's BIST power report).

The core and die outline is frozen with it, sized so that run 7's routed cell and macro area (2,614,704 um2) fills 52% of the core:

| | width (um) | height (um) |
|---|---|---|
| core | 2342.40 | 2147.04 |
| die | 3062.40 | 2872.80 |

## Targets and results

Every row is release 1.1's, from run 13, the release run (runs/r13_release_1_1.rst), unless it says otherwise; release 1.0's figure (run 11) stands in brackets where it differs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Decoder throughput, dense halftone | at least 499.5 pixels per 1000 cycles | 499.9 | bench `test=workload`, run 13's sign-off run |
| Typical-line copy | 64 pixels a cycle (80 cycles a 5,120-pixel line) | 80.0 cycles a line in steady state, with the transposer idle (80.04 +- 0.25) and turning the other half (79.99 +- 0.25); every width held to max(N, 4), plus one where N >= 7 and N mod 4 = 3 (release 1.0: 88) | bench `test=copy`, run 13's sign-off run |
| Bench runs | all pass, on RTL and netlists | 16 of 16 on RTL; gatesim passes (22 of 22) on the synthesized and final netlists | run 13's sign-off run |
| Coverage | 90% of lines and branches | 97.6% of lines, 95.5% of branches | run 13's sign-off run, and CI |
| Mutants | 85% of 30, 70% of 20 in control | all: 23 of 30 (76.7%), open; control 18 of 20 (90%) | run 13's sign-off run |
| Cells | about 32,000 (ceiling 64,000) | 57,848 cells after synthesis, 44,012 of them logic cells (57,509 and 43,684); the size check passes | run 13's sign-off run |
| Setup, slow, 1.08 V, 125 C, 5% OCV | met in func, shift and bist | +0.043 ns (func and bist; +0.067); shift +10.498 ns | run 13's sign-off run |
| Hold, every corner | met | +0.036 ns worst (shift, fast; +0.041); func +0.059 ns | run 13's sign-off run |
| Clock-pin slew at typical | at most 150 ps | 88.75 ps; worst 0.138 ns at slow | run 13's sign-off run, `scripts/check_clocks.tcl` |
| Port registers near the clock mean | sign-off 0.5 ns; own check 2% of the period or 300 ps | within 0.118 ns at slow (sign-off); within 0.124 ns at slow and 0.058 ns at fast (own check, `clk`; 0.246 and 0.102) | run 13's sign-off run, `scripts/check_clocks.tcl` |
| Clock insertion delay and skew, `clk` | reported | 3.970 to 6.292 ns, 2.322 ns over all registers at slow (3.889 to 5.966, 2.077) | run 13, `scripts/check_clocks.tcl` |
| Utilization, routed | 52% within one point | 52.79% (52.91%) | run 13, `scripts/check_final.tcl` |
| Spare cells | about 2%, every point within 200 um | 1.94%, 200.0 um | run 13, `scripts/check_spares.tcl` |
| Decap | at least 60% of empty row sites | 74.6% | run 13, `scripts/check_decap.tcl` |
| TopMetal2 wide-line spacing | 5 um where lines over 5 um run side by side for over 50 um | closest 5.000 um over 164 pairs | run 13, `scripts/check_tm2_spacing.py` |
| IR drop | at most 1.6% per rail at the workload's power | VDD 0.48%, VSS 0.87% (10.4 mV) (0.56% and 0.75%), estimates on the SRAMs' abstract views | run 13's sign-off run |
| Power, workload | reported | 105.89 mW at typical, of it clock 53.50, sequential 30.85, SRAM macros 11.18, pads 7.19, combinational 3.16 (estimates; 105.29) | run 13's sign-off run |
| BIST power | below the workload's | 43.60 mW at typical while a band-buffer pair is under test, 0.41 of the workload's 105.89 mW | `tests/gates` bist-power on run 13's final netlist |
| Electrical | every pin within its limits | passes at every corner and mode (28 of 28) | run 13's sign-off run |
| Antenna | clean | clean | run 13's sign-off run |
| DRC | clean, no waiver | clean | run 13's sign-off run |
| LVS | clean | clean | run 13's sign-off run |
| Frozen pins, pin order and outline | release 1.0's | unchanged (3 of 3) | run 13's sign-off run |
| Scan | four chains within one flip-flop, shift simulation on the final netlist | 4 chains of 1,927; the shift simulation passes on run 13's final netlist, and fails on a copy with one link cut | `scripts/check_floorplan.tcl` (CI), tests/gates |
| Memory BIST | every macro, done and fail on pads, on the final netlist | passes on run 13's final netlist in 30,253 cycles; a stuck bit in the differential-state SRAM reports fail, mask bit 22 | doc/bist_record.rst |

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
| `make place` | synthesis, floorplan, macros, scan, power grid, placement |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make coverage` | `signoff run --only coverage` |
| `make final` | clock tree, repair, spares, routing, decap, the routed timing ECO (two func passes, then shift), the electrical ECO with tie sharing, fill and the sealed GDS |
| `make views` | the hand-off views in `build/flow/views/`: GDS, LEF abstract, Liberty and SPEF at slow, typical and fast, SDC for func, shift and bist, the routed, power-aware and scan-inserted netlists |
| `make pinout` | writes `doc/pinout.rst` from the final database |
| `make check-pinout` | fails where `doc/pinout.rst` differs from the final database |
| `make handoff` | lists every hand-off view with its checksum in `doc/handoff.rst`, and fails on a missing one |
| `make frozen-start` | writes the frozen check's start file (release 1.0's pins, pin order and outline) from a floorplan database, `build/flow/2_floorplan.odb` unless `FROZEN_ODB` names another |
| `make picture` | draws `doc/layout.png` from the final database (`scripts/layout_picture.tcl` and `.py`) |
| `make signoff` | everything from a clean checkout to the filled GDS and the views, the whole `signoff run signoff/brc_chip.toml -j THREADS --record`, then `scripts/signoff_checks.sh` (spares, decap, utilization, clocks at each corner, TopMetal2 spacing, pinout, scan shift, BIST and BIST power on the final netlist); fails where any of them fails |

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
