# Band rotation codec

The band rotation codec (BRC) decodes compressed portrait bands from a printer's host controller, turns each band by 90 degrees and encodes it again as a half-resolution base layer and a differential layer for the engine controller. It is one IHP SG13G2 chip: a 106 MHz core of about 43,000 cells, eight SRAM macros and 78 pads, built here from SystemVerilog RTL through placement, the clock tree and routing with this repository's own flow after OpenROAD-flow-scripts synthesis.

![Layout after global routing, decap and spare groups (run 5)](doc/layout.png)

The design is **not signed off**: no filled, sealed GDS has been through the sign-off command yet. The RTL and its testbench pass, the placed design meets the placement target, and the flow is scripted to the GDS; every open sign-off item is listed in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Decoder throughput, dense halftone | at least 499.5 pixels per 1000 cycles | 499.9 | bench `test=workload`, RTL at commit `7e41927` |
| Typical-line copy | 64 pixels a cycle (80 cycles a 5,120-pixel line) | 95.0 cycles a line, image start and end included | bench `test=copy`, RTL at `7e41927` |
| Bench runs | all pass | 10 of 10 | `make bench` |
| Mutants | 85% of 30, 70% of 20 in control | all: 20 of 30 (66.7%); control: 18 of 20 (90%) | `make bench`, signoff/pending |
| Cells | about 32,000 (ceiling 64,000) | 43,336 logic cells at 24 band lines | runs/r01, r02 |
| Core clock, placed | within 5% of 9.43 ns at slow, 1.08 V, 125 C, 5% OCV | WNS -0.052 ns | runs/r02 |
| Core clock, global routes | met | WNS -2.218 ns (scan_out ports), -0.91 ns elsewhere | runs/r05 |
| Hold at the fast corner | met | +0.049 ns on the global routes | runs/r05 |
| Utilization | 52% within one point, routed | 50.1% placed, 52.8% with spares on the global routes | runs/r02, r05 |
| Spare cells | about 2%, every point within 200 um | 1.97%, 198.9 um | runs/r04 |
| Decap | at least 60% of empty row sites | 74.2% | runs/r04 |
| Scan | four chains within one flip-flop | 4 chains of 1,893 to 1,894, shift simulation passes | tests/gates |
| Memory BIST | every macro, done and fail on pads | passes; a planted fault reports fail | doc/bist_record.rst |
| IR drop, DRC, LVS, antenna, fill, timing on the filled layout | as the specification | not yet measured | signoff/pending |

The layout runs (2 to 6) were built from the RTL of commit `c4be4bb`; the RTL fixes since then have not been through the flow yet.

## Using the repository

The one test command, which CI runs, is

    .ci/run

It installs what it needs, then runs `make ci`: the reference model's tests, the unit benches, the top-level bench through the sign-off command (with mutants), the four-state check, the flow from synthesis through detailed placement, the floorplan check and the early sign-off run.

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
| `make -f flow/Makefile final` | clock tree, repair, spares, routing, decap, fill and the sealed GDS |

Required tools: `signoff` (the project's sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with pytest.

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

## Status

Closed: the specification and interface, the reference model, the full RTL at 24 band lines, the top-level testbench (every run passes, throughput goal met), unit benches, the scan and BIST simulations on placed netlists, constraints for all three modes, and the flow through detailed placement with timing within the placement target.

Open: setup closure on the routes (the scan_out ports in func and the differential encoder's coder), the antenna repair of the detailed routes, fill, the sealed GDS and the whole sign-off run on it, the mutant score, coverage and RTL freeze. The outline (core 2314 x 2124 um, die 3034 x 2850 um) is not yet frozen.
