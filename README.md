# Band rotation codec

The band rotation codec (BRC) decodes compressed portrait bands from a printer's host controller, turns each band by 90 degrees and encodes it again as a half-resolution base layer and a differential layer for the engine controller. It is one IHP SG13G2 chip: a 106 MHz core of about 43,000 cells, eight SRAM macros and 78 pads, built here from SystemVerilog RTL through placement, the clock tree and routing with this repository's own flow after OpenROAD-flow-scripts synthesis.

![Run 11's final database: SRAM macros in blue with their names, each unit's flip-flop region in its own colour, other logic in grey, pads in dark grey (make picture)](doc/layout.png)

The design is **not signed off**. Release 1.0 is run 11, one `make signoff THREADS=12` from a clean checkout of commit `77b5b7b` with an empty build folder, which built every stage from synthesis to the filled, sealed GDS, wrote the hand-off views and ran the whole sign-off with `--record`. It ended SIGNOFF OPEN: 27 checks passed, and the two left open, mutants and the routing layer check's tool row, stand in `signoff/pending` with their figures and causes; `scripts/signoff_checks.sh` passed every check. Every figure below is run 11's unless a row names another run. Setup and hold in every mode at every corner, electrical limits, clock slew, IR drop, DRC, LVS and antenna pass; what is still open is listed under Release 1.0 and in `signoff/pending`, each with its figure and cause.

## Release 1.0

Release 1.0 is commit `359a11c`, which records run 11. Its layout is run 11 (runs/r11_release_run.rst): RTL, flow and constraints of `77b5b7b`, built from a clean clone of that commit by `make signoff THREADS=12`, which ran the flow to the filled, sealed GDS, wrote the hand-off views, ran `signoff run signoff/brc_chip.toml -j 12 --record` (runs/signoff.csv) and `scripts/signoff_checks.sh`. The whole command took 3 hours 14 minutes here. Run 10 (commit `6ee2577`), built in a kept build folder, was the first release candidate; run 11 replaces it.

Closed in run 11:

- Setup and hold in func, shift and bist at the slow, typical and fast corners: worst setup +0.067 ns (func and bist, slow), worst hold +0.041 ns (func, typical). Run 7 missed setup by 2.492 ns and shift hold by 1.253 ns.
- Electrical: every slew, capacitance and fanout item passes at every corner and mode (28 of 28), with the electrical ECO a stage of the flow (run 10: 6 slew and 17 capacitance pins over; run 7: 115 and 71).
- DRC clean with no waiver (run 10: 3 Slt.c.TM2 markers at 65 um wide TopMetal2 pad joins, now drawn as strips of at most 28 um; run 7: 64,579 markers).
- Clock trees: clock-pin slew at most 150 ps at typical passes; port registers within 0.246 ns of the clock mean at slow (limit 0.300).
- IR drop: VDD 0.56% and VSS 0.75% against 1.6% (run 7: VDD 1.643%).
- LVS and antenna clean; routing clean except the tool row below.
- Utilization 52.91% of the frozen core (51 to 53%), spares 1.92% within 199.9 um, decap 74.5%.
- Bench 16 of 16, coverage, gate-level simulation (22 of 22), equivalence, crossings, power, macros, grid, corners, parasitics, constraints and exceptions.
- Scan shift on the final netlist (4 chains of 1,922 to 1,923 flip-flops) and memory BIST with and without a planted fault.
- BIST power: 43.05 mW for the worst group, 0.41 of the workload (run 7, before the datapath clock gate: 107.53 mW, 1.11).

Open in run 11:

- Mutants: 23 of 30 caught (76.7%, bar 85%); the 7 survivors are listed in `signoff/pending` with why the bench cannot see them at the ports.
- Routing layer check (a 'tool:' row): it counts the 58 signal bond pads' own TopMetal2 pins as wiring above Metal5, and did so again in run 11; `scripts/check_floorplan.tcl` holds the routed wiring to Metal2 to Metal5 in its place.
- Typical-line copy: 88 cycles a line against the requirement's 80 (80 for the copy and 8 of per-line overhead that the specification states).
- The `clk` tree spreads from 3.889 to 5.966 ns over its registers at slow (2.077 ns; run 7: 0.659 ns). Each of the gated and ungated subtrees spreads by about 1.5 ns and the gated one lands later; two variants of the tree stage (runs/r11_release_run.rst) did not narrow it. Timing is met across the spread, and the clock tree draws 52.9 mW of the 105.3 mW workload.

What the integrator receives, and from which run, is listed in doc/handoff.rst (views and checksums), doc/pinout.rst (the pads, from run 11's database), doc/integration.rst (clocks, resets, board loads, port timing, power and IR drop as estimates, scan and BIST use, open items) and doc/bist_record.rst (BIST on run 11's final netlist).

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

| Target | Specification | Measured | Run |
|---|---|---|---|
| Decoder throughput, dense halftone | at least 499.5 pixels per 1000 cycles | 499.9 | bench `test=workload`, run 11's sign-off run |
| Typical-line copy | 64 pixels a cycle (80 cycles a 5,120-pixel line) | 88 cycles a line in steady state: 80 for the copy and 8 of per-line overhead, which the specification states; the requirement's bare 80 is not met | bench `test=copy`, run 11's sign-off run |
| Bench runs | all pass, on RTL and netlists | 16 of 16 on RTL; gatesim passes (22 of 22) on the synthesized and final netlists | run 11's sign-off run |
| Coverage | 90% of lines and branches | passes (3 of 3) | run 11's sign-off run, and CI |
| Mutants | 85% of 30, 70% of 20 in control | all: 23 of 30 (76.7%), 3 others proved equivalent; control passes | run 11's sign-off run |
| Cells | about 32,000 (ceiling 64,000) | 57,509 cells after synthesis, 43,684 of them logic cells (the size check counts them against its ceiling and passes) | run 11's sign-off run |
| Setup, slow, 1.08 V, 125 C, 5% OCV | met in func, shift and bist | +0.067 ns (func and bist); shift +10.834 ns | run 11's sign-off run |
| Hold, every corner | met | +0.041 ns worst (func, typical); shift +0.042 ns at fast | run 11's sign-off run |
| Clock-pin slew at typical | at most 150 ps | passes; worst 0.112 ns at slow | run 11's sign-off run, `scripts/check_clocks.tcl` |
| Port registers near the clock mean | 2% of the period or 300 ps | within 0.246 ns at slow and 0.102 ns at fast (`clk`) | run 11, `scripts/check_clocks.tcl` |
| Clock insertion delay and skew, `clk` | reported | 3.889 to 5.966 ns, 2.077 ns over all registers at slow | run 11, `scripts/check_clocks.tcl` |
| Utilization, routed | 52% within one point | 52.91% | run 11, `scripts/check_final.tcl` |
| Spare cells | about 2%, every point within 200 um | 1.92%, 199.9 um | run 11, `scripts/check_spares.tcl` |
| Decap | at least 60% of empty row sites | 74.5% | run 11, `scripts/check_decap.tcl` |
| TopMetal2 wide-line spacing | 5 um where lines over 5 um run side by side for over 50 um | closest 5.000 um over 164 pairs | run 11, `scripts/check_tm2_spacing.py` |
| IR drop | at most 1.6% per rail at the workload's power | VDD 0.56%, VSS 0.75% (9.0 mV), estimates on the SRAMs' abstract views | run 11's sign-off run |
| Power, workload | reported | 105.29 mW at typical, of it clock 52.93, sequential 30.79, SRAM macros 11.18, pads 7.20, combinational 3.20 (estimates) | run 11's sign-off run |
| BIST power | below the workload's | 43.05 mW at typical while a band-buffer pair is under test, 0.41 of the workload's 105.29 mW | `tests/gates` bist-power on run 11's final netlist |
| Electrical | every pin within its limits | passes at every corner and mode (28 of 28); run 10 had 6 slew and 17 capacitance pins over, before the electrical ECO stage | run 11's sign-off run |
| Antenna | clean | clean | run 11's sign-off run |
| DRC | clean, no waiver | clean (run 10: 3 Slt.c.TM2 markers at three TopMetal2 pad joins) | run 11's sign-off run |
| LVS | clean | clean | run 11's sign-off run |
| Scan | four chains within one flip-flop, shift simulation on the final netlist | 4 chains of 1,922 to 1,923; the shift simulation passes on run 11's final netlist, and fails on a copy with one link cut | `scripts/check_floorplan.tcl`, tests/gates |
| Memory BIST | every macro, done and fail on pads, on the final netlist | passes on run 11's final netlist in 30,253 cycles; a stuck bit in the differential-state SRAM reports fail, mask bit 22 | doc/bist_record.rst |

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
| `make final` | clock tree, repair, spares, routing, decap, the routed timing ECO in func and shift, the electrical ECO, fill and the sealed GDS |
| `make views` | the hand-off views in `build/flow/views/`: GDS, LEF abstract, Liberty and SPEF at slow, typical and fast, SDC for func, shift and bist, the routed, power-aware and scan-inserted netlists |
| `make pinout` | writes `doc/pinout.rst` from the final database |
| `make check-pinout` | fails where `doc/pinout.rst` differs from the final database |
| `make handoff` | lists every hand-off view with its checksum in `doc/handoff.rst`, and fails on a missing one |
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
