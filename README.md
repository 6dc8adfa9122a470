# Band rotation codec

The band rotation codec (BRC) decodes compressed portrait bands from a printer's host controller, turns each band by 90 degrees and encodes it again as a half-resolution base layer and a differential layer for the engine controller. It is one IHP SG13G2 chip: a 106 MHz core of about 43,000 cells, eight SRAM macros and 78 pads, built here from SystemVerilog RTL through placement, the clock tree and routing with this repository's own flow after OpenROAD-flow-scripts synthesis.

![Run 10's final database: SRAM macros in blue with their names, each unit's flip-flop region in its own colour, other logic in grey, pads in dark grey (make picture)](doc/layout.png)

The design is **not signed off**. Release 1.0 is run 10, the last whole sign-off run, made on the layout that the flow of commit `dde070b` built; the whole run ended SIGNOFF FAIL. Four of its five failed checks (ir, lvs, slack, clocks) and the record check passed every item of their own and failed only because `signoff/pending` still held run 7's rows for them, which are now removed; with those rows gone, the run's open items are DRC, electrical, mutants and the routing layer check's tool row. Every figure below is run 10's unless a row names another run. Setup and hold in every mode at every corner, clock slew, IR drop, LVS, antenna and routing pass; what is still open is listed under Release 1.0 and in `signoff/pending`, each with its figure and cause.

## Release 1.0

Release 1.0 is commit `6ee2577`. Its layout is run 10 (runs/r10_wide_channels.rst): RTL of `10fccdc`, flow and constraints of `dde070b`, taken from synthesis to the filled, sealed GDS with `make -f flow/Makefile final`, then `make signoff THREADS=11`, which wrote the hand-off views, ran `signoff run signoff/brc_chip.toml -j 11 --record` (runs/signoff.csv) and `scripts/signoff_checks.sh`. The layout was built in a kept build folder in which every stage's input checksums match `dde070b`; it was not rebuilt from a clean checkout for the release, since the layout alone takes about four hours here.

Closed in run 10:

- Setup and hold in func, shift and bist at the slow, typical and fast corners: worst setup +0.062 ns (func and bist, slow), worst hold +0.040 ns (func, typical). Run 7 missed setup by 2.492 ns and shift hold by 1.253 ns.
- Clock trees: clock-pin slew at most 150 ps at typical passes; port registers within 0.246 ns of the clock mean at slow (limit 0.300).
- IR drop: VDD 0.56% and VSS 0.75% against 1.6% (run 7: VDD 1.643%).
- LVS clean, antenna clean; routing clean except the tool row below; DRC down from 64,579 markers to 3.
- Utilization 52.91% of the frozen core (51 to 53%), spares 1.92% within 199.9 um, decap 74.5%.
- Bench 15 of 15, coverage, gate-level simulation, equivalence, crossings, power, macros, grid, corners, parasitics, constraints and exceptions.
- Scan shift on the final netlist (4 chains of 1,922 to 1,923 flip-flops) and memory BIST with and without a planted fault.
- BIST power: 43.05 mW for the worst group, 0.41 of the workload (run 7, before the datapath clock gate: 107.53 mW, 1.11).

Open in run 10:

- DRC: 3 markers, Slt.c.TM2, where three 65 um wide TopMetal2 joins from VDD pads to the core ring exceed the 30 um that TopMetal2 may be without slits (flow/scripts/pdn.tcl). Fix: strips under 30 um, 5 um apart.
- Electrical: 6 slew pins and 17 capacitance pins at slow (run 7: 115 and 71), mostly band SRAM outputs over the macro's 64 fF on long nets. The electrical ECO (flow/scripts/eco_electrical.tcl) cleared every one on run 10's routes in run 10e, judged by sign-off on electrical, slack and clocks only. Since the release it is a stage of the flow, after the shift ECO; no whole run has been made with it.
- Mutants: 21 of 30 caught (70%, bar 85%); the 9 survivors are listed in `signoff/pending` with why the bench cannot see them at the ports.
- Routing layer check (a 'tool:' row): it counts the 58 signal bond pads' own TopMetal2 pins as wiring above Metal5; `scripts/check_floorplan.tcl` holds the routed wiring to Metal2 to Metal5 in its place.
- Typical-line copy: 88 cycles a line against the requirement's 80 (80 for the copy and 8 of per-line overhead that the specification states).
- The `clk` tree spreads from 3.889 to 5.964 ns over its registers at slow (2.075 ns, run 7: 0.659 ns), since the datapath clock gate hangs on the clock pad's net; timing is met with it, but the spread costs clock power (52.9 mW of the 105.3 mW workload).

What the integrator receives, and from which run, is listed in doc/handoff.rst (views and checksums), doc/pinout.rst (the pads, from run 10's database), doc/integration.rst (clocks, resets, board loads, port timing, power and IR drop as estimates, scan and BIST use, open items) and doc/bist_record.rst (BIST on run 10's final netlist).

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
| Decoder throughput, dense halftone | at least 499.5 pixels per 1000 cycles | 499.9 | bench `test=workload`, run 10's sign-off run |
| Typical-line copy | 64 pixels a cycle (80 cycles a 5,120-pixel line) | 88 cycles a line in steady state: 80 for the copy and 8 of per-line overhead, which the specification states; the requirement's bare 80 is not met | bench `test=copy`, run 10's sign-off run |
| Bench runs | all pass, on RTL and netlists | 15 of 15 on RTL; gatesim passes (20 of 20) on the synthesized and final netlists | run 10's sign-off run |
| Coverage | 90% of lines and branches | passes (3 of 3) | run 10's sign-off run, and CI |
| Mutants | 85% of 30, 70% of 20 in control | all: 21 of 30 (70%); control passes | run 10's sign-off run |
| Cells | about 32,000 (ceiling 64,000) | 57,509 cells after synthesis (the size check counts them against its ceiling and passes) | run 10's sign-off run |
| Setup, slow, 1.08 V, 125 C, 5% OCV | met in func, shift and bist | +0.062 ns (func and bist); shift +10.834 ns | run 10's sign-off run |
| Hold, every corner | met | +0.040 ns worst (func, typical); shift +0.042 ns at fast | run 10's sign-off run |
| Clock-pin slew at typical | at most 150 ps | passes | run 10's sign-off run |
| Port registers near the clock mean | 2% of the period or 300 ps | within 0.246 ns at slow and 0.102 ns at fast (`clk`) | run 10, `scripts/check_clocks.tcl` |
| Clock insertion delay and skew, `clk` | reported | 3.889 to 5.964 ns, 2.075 ns over all registers at slow | run 10, `scripts/check_clocks.tcl` |
| Utilization, routed | 52% within one point | 52.91% | run 10, `scripts/check_final.tcl` |
| Spare cells | about 2%, every point within 200 um | 1.92%, 199.9 um | run 10, `scripts/check_spares.tcl` |
| Decap | at least 60% of empty row sites | 74.5% | run 10, `scripts/check_decap.tcl` |
| TopMetal2 wide-line spacing | 5 um where lines over 5 um run side by side for over 50 um | closest 5.000 um over 164 pairs | run 10, `scripts/check_tm2_spacing.py` |
| IR drop | at most 1.6% per rail at the workload's power | VDD 0.56%, VSS 0.75% (9.0 mV), estimates on the SRAMs' abstract views | run 10's sign-off run |
| Power, workload | reported | 105.29 mW at typical, of it clock 52.93, sequential 30.79, SRAM macros 11.18, pads 7.20, combinational 3.20 (estimates) | run 10's sign-off run |
| BIST power | below the workload's | 43.05 mW at typical while a band-buffer pair is under test, 0.41 of the workload's 105.29 mW | `tests/gates` bist-power on run 10's final netlist |
| Electrical | every pin within its limits | 6 slew and 17 capacitance pins over at slow; 0 after the electrical ECO (run 10e, timing-only sign-off) | run 10's sign-off run; runs/r10 |
| Antenna | clean | clean | run 10's sign-off run |
| DRC | clean, no waiver | 3 markers (Slt.c.TM2 at three TopMetal2 pad joins) | run 10's sign-off run |
| LVS | clean | clean | run 10's sign-off run |
| Scan | four chains within one flip-flop, shift simulation on the final netlist | 4 chains of 1,922 to 1,923; the shift simulation passes on run 10's final netlist, and fails on a copy with one link cut | `scripts/check_floorplan.tcl`, tests/gates |
| Memory BIST | every macro, done and fail on pads, on the final netlist | passes on run 10's final netlist in 30,253 cycles; a stuck bit in the differential-state SRAM reports fail, mask bit 22 | doc/bist_record.rst |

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
