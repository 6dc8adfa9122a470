# Band rotation codec

The band rotation codec (BRC) decodes compressed portrait bands from a printer's host controller, turns each band by 90 degrees and encodes it again as a half-resolution base layer and a differential layer for the engine controller. It is one IHP SG13G2 chip: a 106 MHz core of about 43,000 cells, eight SRAM macros and 78 pads, built here from SystemVerilog RTL to a placed, clock-treed layout with this repository's own flow after OpenROAD-flow-scripts synthesis.

![Placed layout](doc/layout.png)

The design is **not signed off**. The RTL and its testbench pass, the placed design meets the placement target, and the flow beyond placement is under way; every open sign-off item is listed in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Decoder throughput, dense halftone | at least 499.5 pixels per 1000 cycles | 499.9 | bench `test=workload`, RTL, `git log -1` at landing |
| Typical-line copy | 64 pixels a cycle (80 cycles a 5,120-pixel line) | 95.0 cycles a line, image start and end included | bench `test=copy` |
| Bench runs | all pass | 10 of 10 | `signoff run ... --only lock,design,bench` |
| Cells | about 32,000 (ceiling 64,000) | 43,336 logic cells at 24 band lines | runs/r02 |
| Core clock | 9.43 ns at slow, 1.08 V, 125 C with 5% OCV | placed WNS -0.052 ns (target -0.47 ns) | runs/r02 |
| Utilization | 52% within one point, routed | 50.1% placed, 52.3% after the tree and repair | runs/r02, r03 |
| Scan | four chains within one flip-flop | 4 x 1,892 flip-flops, shift simulation passes | tests/gates, runs/r02 |
| Memory BIST | every macro, done and fail on pads | passes; a planted fault reports fail | doc/bist_record.rst |
| Hold, IR drop, DRC, LVS, antenna, fill | as the specification | not yet measured | signoff/pending |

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

Open: hold and setup closure after the clock tree, routing, fill, the sealed GDS and the sign-off run on it, and RTL freeze. The outline is not yet frozen.
