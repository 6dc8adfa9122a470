# Band rotation codec

The band rotation codec (BRC) decodes compressed portrait bands from a printer's host controller, turns each band by 90 degrees and encodes it again as a half-resolution base layer and a differential layer for the engine controller. It is one IHP SG13G2 chip: a 106 MHz core of about 44,000 logic cells, eight SRAM macros and 78 pads, built here from SystemVerilog RTL through placement, the clock tree and routing with this repository's own flow after OpenROAD-flow-scripts synthesis.

![Run 22's final database: SRAM macros in blue with their names, each unit's flip-flop region in its own colour, other logic in grey, pads in dark grey (make picture)](doc/layout.png)

The design is **not signed off**: the sign-off command ends SIGNOFF OPEN on both revisions of run 22's layout, with every miss listed in `signoff/pending`. Run 22 (runs/r22_electrical.rst) is the base with the repairs below, laid out from synthesis in run 21 and continued from the routed ECO with two flow mends, and its metal revision, revision 0x02, built on it. On the base 28 checks pass in every mode and corner, DRC, LVS, equivalence, electrical and timing among them (setup +0.249 ns at slow, hold +0.066 ns at fast), and two rows stay open: mutants, where the testbench catches 24 of 30 against 85%, and the routing layer check's tool row, which counts the 58 signal ports' own bond-pad pins on TopMetal2 as wiring above Metal5. On the metal revision 27 checks pass, and the goals' two tool rows on added and removed cells stay open as well. The project's own checks (`scripts/signoff_checks.sh`) pass on both, 16 of 16 on the base and 15 of 15 on the metal revision. Run 22's layout is what the flow at this commit builds, and `signoff/fingerprint/brc_chip_base.txt` is its fingerprint. Run 21 (runs/r21_table_write.rst) ended SIGNOFF FAIL on one net that the electrical ECO's own routes had lengthened to 336.5 fF against 300 fF, and the own clock check failed on three routed-ECO delay buffers on port registers; both causes are mended in the flow (below).

## Repairs in runs 21 and 22

Run 21 (runs/r21_table_write.rst) lays the base out again from synthesis with the repairs below and builds the metal revision on it; run 22 (runs/r22_electrical.rst) continues it from the routed ECO. Each mend has a test that failed on the design before it.

| Fault | Mend | Test |
|---|---|---|
| An image that kept no line closed a band of 63 lines, and sent both layers, after an input-port reset had dropped a line whose last pixel was decided but not settled | `rtl/brc_decoder.sv` clears its unsettled-line flag when an image ends or a header starts the next | decoder unit bench, run `unsettled_reset`, at 24, 32 and 48 lines |
| A copy could take the previous image's last band-buffer write as proof that its source word was written | the decoder forgets that write at a header | decoder unit bench at 48 lines, which `make unit` runs beside 24 and 32 |
| At revision 0x02, STATUS[6] and IRQ_ENABLE[6] survived a core reset and BIST | `eco/rtl.patch` clears both while the core is held in reset, and the gate-level change `eco/band_irq.tcl` adds an inverter of `core_block` and two AND gates | release 1.4 bench run `band_closed` (`eco/tb.patch`); `eco/band_irq_check.sh` proves the gates against the patched functions |
| The input FIFO's Gray read pointer was bounded by 18.86 ns into `in_clk`, twice the 9.43 ns at which it can step | `constraints/brc_func.sdc` bounds every `clk` to `in_clk` path by 9.43 ns | `make check-crossings` (`scripts/check_crossings.tcl`, in CI) |
| A TABLE_DATA write that the register file took in the cycle in which the differential encoder opened a band was dropped: TABLE_ADDR moved on, STATUS.write_refused stayed 0 and the table kept its old word | `rtl/brc_diff_encoder.sv` shows the table as busy also in each cycle in which a band can open, and writes the table in every cycle without a band open | `tests/unit/brc_table_write_tb.sv`, the register file and the differential encoder together, at 24 and 48 lines (`make unit`) |

The flow has five changes since release 1.3's run 18, each made for a miss on a layout:

- Global placement is routability-driven as well as timing-driven, because the repaired netlist's global routes otherwise detoured round the differential encoder's SRAM and the repair on them stalled at -1.815 ns (run 19).
- The tree stage puts each register that the tree builder left on a level above its leaf buffers behind a leaf buffer of its own, and a load group that it moves to another branch's net, through a buffer, is delayed to the target as a branch of its own; the electrical ECO gives each cluster of a slow clock net's loads a buffer of its own (run 20, for run 19's clock spread of 0.515 ns and three tree pins over 150 ps).
- The electrical ECO lists the pins over their limits in `shift` as well as in `func`, because a scan link is held by case analysis in `func`: on run 20's layout a hold buffer driving a scan link about 980 um long read 332.1 fF against 300 fF in `shift` at slow, and sign-off failed on it.
- The electrical ECO runs a second time on its own routes, because on run 21's layout the first pass's routes lengthened the net of `u_core.u_transposer.opening` from 0.185 to 0.328 pF at slow, and sign-off read 336.5 fF against 300 fF.
- The routed ECO delays a `clk` port register only where it is over 0.20 ns before the clock's mean (it was 0.10 ns), because on run 21's layout it put three buffers on transmit port registers 0.084 to 0.105 ns early, against release 1.3's target of no such buffer.

The metal change takes request data bit 6 through a spare `sg13g2_buf_4`, which also takes over that register's scan load, because the register's net already drives its limit of 8 loads.

Run 21's base, its fingerprint and release 1.4's metal change on it rebuild from commit `a4198d3`, run 20's from `d036292`, run 19's from `6b0dc36`, run 18's from `c18ff1a`. No ECO script or patch of those layouts is needed for run 22's.

## Release 1.4

Release 1.4 is a metal-only change of release 1.3's base that adds STATUS[6], band closed, with IRQ_ENABLE[6] and revision 0x02 (`doc/interface.rst`, Registers). `eco/rtl.patch`, `eco/tb.patch` and the gate-level change `eco/band_irq.tcl` hold it, and `make signoff` builds it on the rebuilt base after comparing that base with `signoff/fingerprint/brc_chip_base.txt`. Run 22 builds it on the repaired base.

![Run 22's metal change: the spares it takes and its new wires (make eco-picture)](doc/eco_spares.png)

| Figure | Release 1.4 target | Run 22 | Verdict |
|---|---|---|---|
| cells added, moved, resized or removed; base layers | none; unchanged | none (metal_eco.tcl's cell comparison; the goals' added and removed counts are the listed tool rows); the frozen check passes 4 of 4 | met |
| spare flip-flops and gates taken | listed by name, with the nets they join | 2 flip-flops and 18 gates from groups 24, 38 and 43, the same cells as on run 21's layout, listed in runs/r21_table_write.rst and runs/r22_electrical.rst | met |
| worst setup, `func` and `bist`, slow | at least +0.10 ns | +0.249 ns | met |
| hold, every mode and corner | met | +0.067 ns (`shift`, fast), +0.077 ns in `func` and `bist` | met |
| clock spread and latest register, slow | within 0.5 ns and 3.5 ns | latest 3.126 ns, spread 0.387 ns: the base's tree, which the change does not touch | met |
| scan chains | four, within one flip-flop, with the used spare flip-flops on them | four chains of 1,969, 1,969, 1,969 and 1,968; the shift simulation passes on the changed netlist and fails on a copy with one link cut | met |
| ID | 0x42524302 | 0x42524302 from the moved tie cells of bits 0 and 1 | met |

The change needs two flip-flops and 18 gates. Request data bit 6 reaches its loads through a spare `sg13g2_buf_4` that also takes over that register's scan load, because the register's net already drives 8 loads on run 19's to run 22's layouts. STATUS[6] and IRQ_ENABLE[6] are cleared while the core is held in reset from the Q pin of `core_block`, which holds the register's complement because the register resets to 1.

## Release 1.3

Release 1.3 makes the base ready for a metal-only change (`doc/floorplan.rst`, Spare cells and metal revision; review rows F1 to F5 in `doc/design_review.rst`). It keeps release 1.0's pins, pin order and outline and the locked testbench.

- 83 spare groups of 17 cells (272 um2 each): two `sg13g2_sdfrbpq_1`, eleven gates for the usual metal changes, a tie-low and a tie-high cell and two unconnected `sg13g2_antennanp`. They are fixed on their rows right after global placement; the 1024x32 macro's north side is seeded with seven of them, because its axis lies at the edge of the 200 um reach.
- The spare flip-flops are sinks of the ungated `clk` tree and members of the four scan chains (1,969, 1,969, 1,968 and 1,968 flip-flops), with D low and reset inactive.
- ID[7:0] comes from `rtl/brc_revision.sv`, one kept tie cell a bit and a spare of the other value beside it; equivalence and the RTL match pass on the final netlist with the spares and the tie cells.
- No clock wire crosses an SRAM north to south, so after the tree builder each load that it left behind a macro, where the way round is over 250 um longer than the straight one, moves to a tree net of the same root that reaches it clear of the macros, keeping its levels (10 groups in run 18 and in run 20); a net of another region's branch takes it only through a buffer, which is delayed to the target as a branch of its own. The electrical ECO feeds a far register clock pin that still reads over 150 ps the same way, and the shift ECO's hold repair runs after it.
- `scripts/eco_fit.tcl` counts release 1.4's change (2 flip-flops and 18 gates from groups 24, 38 and 43 on run 21's and run 22's layouts) against the groups within 400 um of the register file and passes with every group drawn from keeping a flip-flop and a gate; `scripts/check_spares.tcl` checks the groups, the spare flip-flops' clocks and chains and the revision cells; `scripts/fingerprint.sh` writes the base fingerprint and fails on a changed layout.

![Run 22's spare groups and revision tie cells (make spares-picture)](doc/spares.png)

Release 1.3's targets, on run 18's final layout, on run 19's, which lays the base out again with the repairs above, on run 20's, which lays it out again from the tree stage, on run 21's, which lays it out from synthesis with the table-write repair, and on run 22's, which continues run 21's from the routed ECO:

| Figure | Run 16 | Release 1.3 target | Run 18 | Run 19 | Run 20 | Run 21 | Run 22 | Run 22's verdict |
|---|---|---|---|---|---|---|---|---|
| spare groups with flip-flops | none | every group | 83 of 83 | 83 of 83 | 83 of 83 | 83 of 83 | 83 of 83 | met |
| spare share of cell area; farthest point from a group | 1.95%; 199.8 um | 1.8 to 2.5%; at most 200 um | 2.28%; 199.9 um | 2.27%; 199.9 um | 2.27%; 199.9 um | 2.28%; 199.9 um | 2.28%; 199.9 um | met |
| spare flip-flops on the ungated tree and on the chains | none | all | 166 of 166 | 166 of 166 | 166 of 166 | 166 of 166 | 166 of 166 | met |
| revision bits from kept tie cells | none | ID[7:0] | ID[7:0], reading 0x01 | ID[7:0], reading 0x01 | ID[7:0], reading 0x01 | ID[7:0], reading 0x01 | ID[7:0], reading 0x01 | met |
| latest `clk` register, slow | 3.042 ns | at most 3.5 ns | 3.140 ns | 3.245 ns | 3.290 ns | 3.126 ns | 3.126 ns | met |
| spread over every `clk` register, slow, `func` and `shift` | 0.387 and 0.389 ns | at most 0.5 ns | 0.461 and 0.461 ns | 0.515 and 0.515 ns | 0.449 and 0.449 ns | 0.387 and 0.387 ns | 0.387 and 0.387 ns | met |
| port registers from their clock's mean, slow | 0.030 ns, no ECO delay buffer | at most 0.3 ns, with none | 0.063 ns, with none | 0.050 ns, with one | 0.098 ns, with none | 0.093 ns, with three | 0.105 ns, with none | met |
| clock network power, workload, typical | 25.61 mW | at most 32 mW | 26.41 mW | 26.95 mW | 27.17 mW | 27.61 mW | 27.60 mW | met |
| worst setup, `func` and `bist`, slow | +0.224 ns | at least +0.10 ns | +0.333 ns | +0.218 ns | +0.196 ns | +0.256 ns | +0.249 ns | met |
| hold, every mode and corner | +0.052 ns | met | +0.057 ns | +0.064 ns | +0.072 ns | +0.066 ns | +0.066 ns | met |

In run 21 the routed ECO delayed every transmit port register more than 0.10 ns before the clock's mean, three clusters of them 0.084 to 0.105 ns early, with one buffer each; the flow now acts only over 0.20 ns, and run 22's routed ECO delayed none, its transmit port registers sitting at most 0.105 ns early. In run 19 the `column ungated` registers alone spread from 2.768 to 3.245 ns at slow, three pins of the ungated east tree read 0.155 to 0.167 ns of slew at slow against the own check's 0.150 ns (the sign-off command's clock check, at typical, passed), and the routed ECO delayed one port register of that tree with one `sg13g2_buf_2`. Run 20's tree changes (above) bring the spread to 0.449 ns, the worst tree pin to 0.143 ns and the port-register delay buffers to none; its latest registers (3.290 ns) are a leaf of the west gated tree that the tree stage feeds round the decoder's SRAM with a level more.

In run 18 the spread was wider than run 16's because the electrical ECO split the trunk spoke to the column's north tap, which put one more buffer ahead of that whole region; the worst clock pin reads 0.148 ns against 0.150. Run 17 (runs/r17_release_1_3.rst), the first release run, stopped in detailed routing; three development builds after it fixed a hold miss behind the electrical ECO's clock splits, clock wires laid across SRAMs to loads behind them, an antenna ratio that no diode could mend and an SRAM output that the metal fill took over its limit.

## Release 1.2

Release 1.2 is commit `00794a8`, layout run 16 (runs/r16_release_1_2.rst). Its sign-off run ended SIGNOFF OPEN with mutants and the routing layer check's tool row open, and its routed utilization, 50.94%, was listed under the band. It replaces the tree builder's default `clk` tree with a planned one (`doc/floorplan.rst`, Clock tree; review rows E1 to E5 in `doc/design_review.rst`). It changes no RTL, no testbench, no constraint and no stage before the tree, and keeps release 1.0's pins, pin order and outline.

- A trunk of `sg13g2_buf_16` runs from the pad to a hub in the south strip and on to one tap in each of six regions (west, east, north and south of the band-buffer column, and its two pin channels), in stages of at most 700 um along paths that cross no macro.
- The datapath clock gate is cloned beside each tap, so gated and ungated registers share the trunk down to their region's tap. Equivalence and the RTL match pass on the netlist with the clones.
- The tree builder builds only the leaf trees, of at most 8 sinks on `sg13g2_buf_8`, with `sg13g2_buf_16` above them. A register that it leaves on a level above the leaf buffers gets a leaf buffer of its own. Each branch root is then delayed to its target at slow: the latest register branch, less each SRAM port's own interval (0.7 ns; none for the decoder's state SRAM), and less each clock multiplexer's own tree for `shift`.
- Nothing is reconnected after the tree is built, no buffer pitch is fixed, and no blanket pass buffers clock wires. The electrical ECO splits a clock net only where its loads read over 150 ps at slow on the routes.
- `scripts/check_clocks.tcl` reports the tree at slow and fast, in `func` and `shift` (gated, ungated and per region, each SRAM port's interval, port registers, the slew at every pin of the tree) and judges the release targets; `make clock-picture` and `make clock-inventory` draw and count the tree.

![Run 22's clock tree over the floorplan, release 1.2's planned tree with release 1.3's spare flip-flops: trunk, taps, gate clones, SRAM port gates and leaf buffers (make clock-picture)](doc/clock_tree.png)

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

- Run 18, commit `19b415b` (runs/r18_release_1_3.rst), was release 1.3's release run from a clean clone. Its layout met every release 1.3 target, and the sign-off command ended SIGNOFF FAIL on the crossing list alone (the FIFO read pointer's top bit renamed `rd_bin[4]` by synthesis), corrected after the run. Runs 19 to 22 replace its layout with the repaired base.
- Run 15, commit `8024cd5` (runs/r15_release_1_2.rst), was release 1.2's first release run: the same tree, and setup +0.060 ns against the +0.10 ns target.
- Release 1.1 is commit `9033c92`, layout run 13 (runs/r13_release_1_1.rst): the typical-line copy at 80 cycles a full-width line; SIGNOFF OPEN with mutants and the routing tool row open. The electrical ECO change after it is in runs/r14_electrical_sites.rst.
- Release 1.0 is commit `359a11c`, layout run 11 (runs/r11_release_run.rst): SIGNOFF OPEN with the same two rows; its copy took 88 cycles a line.

## RTL freeze

The RTL was frozen at commit `e3ea227`, the RTL of run 7. After freeze an RTL change needs a reason from a report, a review or a failing test. Six have been made since, all in `rtl/` and all covered by the unit benches, the bench and the four-state check:

- Every BIST collar keeps its own registers beside its macro (`26d8b24`), because flat synthesis had merged them into one expect register whose fan-out across the die missed setup (run 8's ECO report, RSZ-0075).
- A datapath clock gate closes while BIST holds the core in reset (`10fccdc`), because BIST drew 107.53 mW against the workload's 96.751 mW (run 7's BIST power report).
- ID[7:0] comes from one kept tie cell a bit behind `rtl/brc_revision.sv` (`9c4f02f`), because synthesis had folded the revision byte into the register file's read logic, so a metal-only change could not give a revised part its own revision (the review of the ECO-ready base, rows F1 to F5 of `doc/design_review.rst`). ID still reads 0x42524301.
- The decoder clears its unsettled-line flag when an image ends or a header starts the next (`1f4779c`), because an image ended by an input-port reset with its last line decided but not settled left the flag set, and the next image that ended before its coder ran closed a band of 63 lines (the decoder unit bench's `unsettled_reset` run).
- The decoder forgets the previous image's last band-buffer write at a header (`dc1f792`), because a copy could take that write as proof that its source word was written and read a word still in the write queue (the decoder unit bench at 48 lines). At chip level the band buffer takes every write at once, so the bench on the whole chip did not show it.
- The differential encoder shows the table as busy in each cycle in which a band can open, and writes an offered table word in every cycle without a band open (`23685d4`), because a TABLE_DATA write that the register file took in the cycle of the opening was dropped with TABLE_ADDR moved on and STATUS.write_refused 0 (`tests/unit/brc_table_write_tb.sv`).

The core and die outline is frozen with it, sized so that run 7's routed cell and macro area (2,614,704 um2) fills 52% of the core:

| | width (um) | height (um) |
|---|---|---|
| core | 2342.40 | 2147.04 |
| die | 3062.40 | 2872.80 |

## Targets and results

Every row is run 22's base (runs/r22_electrical.rst), from its whole sign-off run unless it says otherwise; run 21's figure stands in brackets where it differs. Run 22 takes run 21's synthesis, placement and routing, whose inputs it leaves unchanged, so the rows up to the cell count judge the same RTL and netlist again.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Decoder throughput, dense halftone | at least 499.5 pixels per 1000 cycles | 499.9 | bench `test=workload` |
| Typical-line copy | 64 pixels a cycle (80 cycles a 5,120-pixel line) | 80.0 cycles a line with the transposer idle and busy | bench `test=copy` |
| Bench runs | all pass, on RTL and netlists | 16 of 16 on RTL; gatesim passes (22 of 22) on the synthesized and final netlists | sign-off run |
| Coverage | 90% of lines and branches | 97.6% of lines, 95.6% of branches | sign-off run, and CI |
| Mutants | 85% of 30, 70% of 20 in control | all: 24 of 30 (80.0%), open; control 18 of 20 (90%) | sign-off run |
| Cells | about 32,000 (ceiling 64,000) | 57,397 cells after synthesis, 43,767 of them counted by the size check, which passes | sign-off run |
| Setup, slow, 1.08 V, 125 C, 5% OCV | met in func, shift and bist | +0.249 ns (func and bist; +0.256), over the +0.10 target; shift +12.801 ns | sign-off run |
| Hold, every corner | met | +0.066 ns worst (shift, fast), +0.077 ns in func and bist | sign-off run |
| Clock-domain crossings | every crossing with a listed scheme and its structure | 12 of 12; the read pointer into `in_clk` is bounded by 9.43 ns (`make check-crossings`) | sign-off run, CI |
| Clock-pin slew | 150 ps at typical (sign-off); 150 ps at every pin of the tree at slow and fast (own check) | the sign-off clocks check passes (27 of 27, worst 103 ps at typical); own check: none over, worst 0.147 ns at slow and 0.089 ns at fast | sign-off run, `scripts/check_clocks.tcl` |
| Port registers near the clock mean | sign-off 0.5 ns; own check 2% of the period or 300 ps, with no ECO delay buffer | the sign-off clocks check passes (0.100 ns at slow); own check, `clk`: within 0.105 ns at slow and 0.037 ns at fast, with no ECO delay buffer (three) | sign-off run, `scripts/check_clocks.tcl` |
| Clock insertion delay and skew, `clk` | release 1.2: latest at most 3.5 ns, spread at most 0.5 ns at slow | 2.740 to 3.126 ns, 0.387 ns over all registers at slow in func and shift; 1.168 to 1.348 ns at fast | `scripts/check_clocks.tcl` |
| Utilization, routed | 52% within one point | 51.06%, inside the band | `scripts/check_final.tcl` |
| Spare cells | about 2%, every point within 200 um | 2.28%, 199.9 um, a spare flip-flop in every group | `scripts/check_spares.tcl` |
| Decap | at least 60% of empty row sites | 76.2% | `scripts/check_decap.tcl` |
| TopMetal2 wide-line spacing | 5 um where lines over 5 um run side by side for over 50 um | passes | `scripts/check_tm2_spacing.py` |
| Signal routing layers | Metal2 to Metal5 | 0 signal shapes above Metal5 on 58,384 routed nets (the sign-off command's own count is the listed tool row) | `scripts/check_routing.tcl` |
| IR drop | at most 1.6% per rail at the workload's power | VDD 0.50% (6.02 mV), VSS 0.54% (6.51 mV), estimates on the SRAMs' abstract views | sign-off run |
| Power, workload | reported | 80.77 mW at typical, of it clock 27.60, sequential 31.55, SRAM macros 11.17, pads 7.19, combinational 3.25 (estimates; 80.78) | sign-off run |
| BIST power | below the workload's | 42.46 mW at typical while a band-buffer pair is under test, 0.53 of the workload's 80.77 mW (42.47 mW, 0.53) | `tests/gates` bist-power on the final netlist |
| Electrical | every pin within its limits | passes, 28 of 28 items, in every mode and corner (failed on one pin, `u_core.u_transposer.opening$_DFFE_PN0P_/Q`, 336.5 fF at slow against 300 fF) | sign-off run |
| Antenna | clean | clean | sign-off run |
| DRC | clean, no waiver | clean (3 of 3) | sign-off run |
| LVS | clean | clean (27 of 27) | sign-off run |
| Frozen pins, pin order and outline | release 1.0's | unchanged (3 of 3) | sign-off run |
| Scan | four chains within one flip-flop, shift simulation on the final netlist | 4 chains of 1,969, 1,969, 1,969 and 1,968 with the 166 spare flip-flops on them; the shift simulation passes on the final netlist, and fails on a copy with one link cut | `scripts/check_spares.tcl`, tests/gates |
| Memory BIST | every macro, done and fail on pads, on the final netlist | passes on the final netlist, a hold of 30,810 cycles | `tests/gates` bist-sim, doc/bist_record.rst |

## Using the repository

The one test command, which CI runs, is

    .ci/run

It installs what it needs, then runs `make ci`: the reference model's tests, the unit benches, the top-level bench through the sign-off command (with mutants), coverage, the four-state check, the proof of the metal change's gates, the flow from synthesis through detailed placement, the floorplan check, the Gray pointer bound check and the early sign-off run.

| Command | What it does |
|---|---|
| `make model-test` | reference model tests (pytest) |
| `make cases` | writes `tests/cases/` from the model |
| `make unit` | unit benches of every RTL unit, the decoder's at 24, 32 and 48 lines a band, and the register file with the differential encoder at 24 and 48 |
| `make bench` | `signoff run signoff/brc_chip.toml --only lock,design,bench,mutants` |
| `make xcheck` | four-state Icarus check of the control outputs after reset |
| `make place` | synthesis, floorplan, macros, scan, power grid, the spare groups, placement and scan stitching |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make check-crossings` | fails where the functional constraints bound a Gray pointer's path into its synchronizer by more than the period of the clock that moves it (`scripts/check_crossings.tcl`, on the placed design) |
| `make eco-proof` | proves the metal change's gates (`eco/band_irq.tcl`) against the patched register file's functions (`eco/band_irq_check.sh`) |
| `make early` | `signoff run --early` on the placed database |
| `make coverage` | `signoff run --only coverage` |
| `make final` | clock tree, repair, routing, decap, the routed timing ECO (two func passes), the electrical ECO with tie sharing (two passes, the second on the first one's routes), hold in shift, fill and the sealed GDS |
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
