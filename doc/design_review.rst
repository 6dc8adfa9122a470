Design review
=============

The plan was read against the requirements before design work, and read again
later with fresh cases. Each row gives a case that failed on the plan as it
stood, how serious it was, what changed, and the test or run that covers it
now. Rows R1 to R12 come from the first reading and S1 to S5 from the second.
Rows C1 to C9 come from the misses of run 7's whole sign-off run, each fixed
at its cause. Rows D1 to D4 come from a reading of the plan for the
typical-line copy at 64 pixels a cycle, against the decoder and band buffer of
release 1.0. Rows E1 to E5 come from a reading of the planned clock tree of
release 1.2 against run 13's tree and database. Rows F1 to F5 come from a
reading of the plan for the ECO-ready base of release 1.3 and its first
metal-only change.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At 33 lines five macros need 2 x 33 x 16 = 1,056 words each, so 6 to 8
       macros are needed, and eight stacked macros (2,692 um) do not fit a
       2,200 um core.
     - high
     - Above 32 lines the band buffer becomes two columns and the core grows.
       The floorplan script finds the macros by query, so it follows
       ``BAND_MACROS``.
     - floorplan check in CI at the chosen ``BAND_LINES``
   * - R2
     - With contexts A, B, A, B at one symbol per cycle, the read of the third
       symbol meets the write of the first on one edge and gets undefined
       data; a stale full word written back loses the other context's update.
     - high
     - Every write in flight is compared with each read by word address and
       the newest value of each context is merged. Each write changes only its
       own byte through the bit mask. The base encoder and the decoder follow
       the same rule.
     - bench run ``halftone2``; encoder unit bench
   * - R3
     - A letter page has 6,600 = 206 x 32 + 8 lines. The last band of 8 lines
       is never handed over, or the next page fills it and mixes two pages.
     - high
     - A band closes at ``BAND_LINES`` lines or at the end of the image, with
       its valid line count; short bands give narrower layers, and every image
       starts in a fresh half.
     - bench runs ``pages`` (last bands of 8 and 1 lines, pages back to back)
       and ``abort``
   * - R4
     - Line 0 of the first band reads lines -1 and -2 from the other half,
       which holds the previous page, and a white top margin coded as typical
       lines copies that stale line down the page.
     - medium
     - A first-band flag makes the rows above line 0 white for the context
       and for the copy.
     - bench run ``pages`` (a page after an all-black page); gate-level runs
       from random and all-ones starts
   * - R5
     - With 36 lines and 6 macros a truncated stride of 13 puts word 78 of
       line 0 and word 0 of line 1 on one address.
     - medium
     - The stride is ceil(80 / M), and M is the smallest count for which
       2 x ``BAND_LINES`` x stride fits 1,024 words.
     - address-map check for every ``BAND_LINES`` from 24 to 48, seen to fail
       with the truncated stride
   * - R6
     - In scan shift, a 0 shifted into a reset synchroniser clears every core
       flip-flop and the chains read zeros.
     - high
     - In ``test_mode`` every reset synchroniser passes ``rst_n`` through, the
       soft-reset and BIST-hold terms are masked, and the shift constraints
       hold ``rst_n`` inactive.
     - scan shift simulation of every chain on the final netlist
   * - R7
     - The core soft-reset bit's own handshake is cleared by the reset, so the
       reset repeats; after an input-port reset the parser still holds a
       0xFF and takes the next header's first 0x00 as stuffing.
     - high
     - Reset bits, both sides of the ring crossing and BIST are reset by
       ``rst_n`` only; the input-port reset returns the parser to its header
       state and ends the decoder's image.
     - bench runs ``resets`` and ``abort`` (a stream cut after 0xFF)
   * - R8
     - BIST_EN guarded on one port only, so the first March write can land on
       an extra clock edge; BIST started mid-band leaves test patterns in the
       state memories and the table.
     - high
     - BIST holds the core in reset, changes BIST_EN only with both enables
       low around it on every port, and the wrapper asserts the rule; the
       table must be loaded again. Groups are chosen so BIST power stays below
       the workload's.
     - wrapper assertion in every run; bench run ``bist``; BIST simulation on
       the final netlist
   * - R9
     - An asynchronous clear of the divider gives ``out_clk`` a 2 ns high
       pulse when a reset arrives just after a rising edge.
     - medium
     - The divider is cleared on a ``clk`` edge by the chip reset only; a soft
       core reset leaves ``out_clk`` running.
     - bench run ``outclk``
   * - R10
     - Sizing the core from the first synthesis ends near 57% utilization
       once scan, the tree, repair and hold cells are in.
     - medium
     - The core is sized from the projected routed cell area, 1.35 times the
       first synthesis, and utilization is measured on the routed database.
     - utilization check on the placed and the routed database
   * - R11
     - Spare groups on a plain grid leave the centre of the 1024x32 macro and
       the back edges of the band-buffer macros over 200 um from a group.
     - medium
     - Groups sit in a row gap between the backs of the band-buffer pairs and
       against the middle of each long macro side, with the halo opened
       there.
     - spare-distance script on the final layout
   * - R12
     - 497 pixels per 1,000 cycles is 52.7 Mpixel/s, below 53, and a count
       inside one band misses the band change.
     - medium
     - The goal is 499.5 per 1,000 cycles over two consecutive full-width
       dense bands, band change included.
     - bench run ``workload`` against the locked goal
   * - S1
     - Contexts A and B share word W and only A has a write in flight. On
       the edge where A's state is written, B's read of W returns undefined
       data, and a merge that replaces only A's byte keeps B's undefined byte.
       A model that returns the old word hides it.
     - high
     - Each write in flight carries its complete merged word. On a same-edge
       address match the SRAM output is discarded and that word is used, then
       newer writes are merged. All three state memories work this way.
     - encoder and decoder unit benches, whose state RAM models return
       garbage for a read that meets a write of its word on one edge; bench
       run ``halftone2``
   * - S2
     - A soft reset clears the parser or the datapath asynchronously next to
       logic and SRAMs that keep running, so the decoder may take half-old
       values and a macro may see its pins change at its clock edge.
     - high
     - A ``clk`` register blocks the parser's outputs and holds every
       functional SRAM enable low one cycle before the reset asserts, and
       until after it is released.
     - reset controller unit bench; bench run ``resets``
   * - S3
     - A core reset in the middle of a packet leaves the engine controller
       counting payload words that never come, and it reads the next header
       as payload.
     - high
     - The first word after every core reset is 0xFFFF, which no header or
       payload word can equal and which ends any open packet.
     - bench runs ``resets`` and ``bist``
   * - S4
     - The power workload averages two bands, but the encoders are idle for
       about 47% of each band, so the peak load (decode while rotating and
       encoding) is counted at about half.
     - medium
     - Power is taken from a window of the workload run in which the decoder,
       transposer, filter and both encoders are all busy; the whole run still
       gives the throughput figure.
     - the workload run prints the busy window (``busy_from_ns``,
       ``busy_to_ns``), which the sign-off configuration gives its power check
   * - S5
     - An ABORT just after a band closes leaves an open half with no lines;
       closing it would send a band of width 0 or hang the transposer.
     - medium
     - An image that ends with no complete line in the open half frees that
       half without closing a band, starting the transposer or sending a
       packet.
     - bench run ``abort``
   * - C1
     - The flow's wire estimates read run 7 at -0.344 ns on the global routes,
       and sign-off read -2.492 ns, so no repair stage saw the long nets across
       the band column as long.
     - high
     - Layer resistance and capacitance fitted to sign-off's extraction, with
       its corner scaling, in every stage; long nets buffered every 1,400 um.
     - runs 10 and 11: global routes -0.426 ns against the routed
       extraction's -0.156 ns on the same netlist (0.27 ns, on the safe
       side); sign-off setup +0.062 ns (run 10), +0.067 ns (run 11)
   * - C2
     - Flat synthesis merged the BIST collars' registers, so one expect
       register drove the comparators of every macro across the die.
     - high
     - Keep attribute on the collar processes, one copy per macro.
     - run 9's netlist; BIST unit bench and bench run ``bist``; run 10's
       sign-off setup +0.062 ns in bist
   * - C3
     - The func repair on the routes removed the shift hold buffers (run 7,
       shift hold -1.253 ns).
     - high
     - No buffer removal in the repairs on the routes; a hold check in each
       mode at each corner ends every repair stage; the ECO runs in shift too.
     - runs 10 and 11: hold met in every mode at every corner (worst
       +0.040 and +0.041 ns)
   * - C4
     - A clock register hung 590 um from its driver on a trunk net (165.79 ps
       at typical).
     - medium
     - Clock nets buffered every 200 um after the tree.
     - runs 10 and 11: clock-pin slew passes at sign-off (run 11: worst
       0.112 ns at slow)
   * - C5
     - pdngen joined no VDD pad to the core ring, so all core current ran
       along the pad ring to three joins (VDD drop 1.643%).
     - high
     - A TopMetal2 join from every VDD pad to the ring.
     - run 10: VDD 0.56%, VSS 0.75% at sign-off; run 11, with the joins
       split (C12): VDD 0.56%, VSS 0.75%
   * - C6
     - BIST kept the datapath's clock tree and flip-flops running in reset
       (107.53 mW against the workload's 96.751 mW).
     - medium
     - A datapath clock gate closed under BIST hold, driven from the clock
       pad's net after the tree so that its registers land with the others.
     - reset and BIST unit benches; run 10: 43.05 mW, 0.41 of the workload
   * - C7
     - Rows kept against the mirrored SRAMs' back edges broke Metal1, NWell
       and pSD rules (1,400 DRC markers).
     - high
     - Rows within 2.2 um of a macro are cut; the macro stage fails on one.
     - run 10: no Metal1, well or implant marker at sign-off
   * - C8
     - Metal fill limited to the core and to one Metal2 shape left Metal2 at
       22.88% against 35%.
     - high
     - Fill rules from the kit's values, fill out to 50 um from the die edge.
     - kit density deck on run 8's routes; run 10's sign-off density passes
   * - C9
     - The 80 um pin channel between two facing band SRAMs overflowed at its
       mouths on the global routes (run 9, 157).
     - high
     - Channels of 120 um.
     - run 10
   * - C10
     - The incremental routes after the repairs on the global routes ended
       congested, and the stage stopped at its last estimate (run 10,
       EST-0005).
     - high
     - Global routing in two stages: the repairs end in their own database;
       the next stage routes the repaired design afresh, repairs antennas on
       those routes and repairs hold with 0.1 ns margin.
     - run 10 (no overflow, all six hold checks pass at global routing)
   * - C11
     - The timing ECO's repair_design times the nets that it rebuilds on
       wire-load models (EST-0027), and left 6 slew and 17 capacitance pins
       over their limits at sign-off, 11 of them SRAM outputs over the
       macro's 64 fF (run 10).
     - medium
     - An electrical ECO stage after the func ECO passes repairs each pin
       that a fresh extraction reads over its limit: a buffer beside each
       SRAM output, the next stronger cell at each other driver. Since
       release 1.3 the shift ECO's hold repair runs after it, on the clock
       nets that it changed.
     - run 10e (sign-off electrical, slack and clocks pass); run 11, the
       first whole run with the stage: electrical 28 of 28 at sign-off
   * - C12
     - The TopMetal2 joins from the north and south VDD pads to the core ring
       were drawn 65 um wide, and TopMetal2 wider than 30 um needs slits
       (run 10, 3 Slt.c.TM2 markers).
     - high
     - A join wider than 28 um is drawn as strips of at most 28 um, 5 um
       apart; the power grid stage fails on a wider strip.
     - run 11: DRC passes at sign-off with no marker outside the kit's pad
       cells
   * - D1
     - W = 64, line 0 coded, lines 1 to 3 typical. Line 2 reads word 0 of
       line 1 in cycle 2, but line 1's copy writes it only in cycle 3: writes
       go straight to the macros, so the source word is still in the read
       pipeline and a check against the write queue sees nothing. At W = 128
       both reads are stale.
     - high
     - A copy read of word w waits until word w of its source line has been
       written, tracked from the line and word of the last write. Lines of
       up to three words take four cycles.
     - bench run ``copy`` (``measure_widths``: widths 64, 128 and 192 checked
       against the model and held to four cycles a line)
   * - D2
     - Lines 10 and 11 typical, S(11) decided early in line 10's copy, its
       renormalization waiting for a byte that the host has not sent. Line 10
       counts as unsettled at the end of its copy, and an input-port reset in
       line 11 closes the band with 10 lines where the reference decoder keeps
       11.
     - medium
     - A copied line is settled once the next line's symbol is decided. A
       later stall belongs to the next line and is charged at its end.
     - bench run ``copy`` (``check_cut_stream``: the stream cut just after
       the bytes of S(8), then an input-port reset, against the model; and
       ``reset_trial`` at 12 consecutive offsets around a line change)
   * - D3
     - W = 5,056 (79 words). In cycle c + 79 the next line's read of word 0
       meets the write of word 76 in macro 0 and waits, so the line takes 80
       cycles, not ceil(W/64).
     - low
     - The stated interval is max(N, 4) cycles, plus one where N is at least
       7 and N mod 4 = 3, which is still 80 at 5,120 pixels.
     - bench run ``copy`` (``measure_widths``: N = 1 to 7, 11 and 79, each
       value of N mod 4, held to the formula)
   * - D4
     - The coder is off at the stripe end, so when the host pauses just before
       the end marker while the last symbol's renormalization still needs a
       byte, the line never settles and the band closes one line short
       (present in release 1.0).
     - medium
     - The stripe's last line keeps the coder until it is settled, so the
       parser feeds it the bytes before the marker, or 0x00 at the marker,
       before it acts on the marker.
     - bench run ``copy`` (``check_marker_pause``: a pause before the end
       marker, against the model)
   * - E1
     - An sg13g2_buf_16 stage that gives 150 ps with about 0.55 pF at the
       typical corner gives 0.231 ns at slow with the same load, so a trunk
       spaced at typical is over the clock slew limit at every stage at slow.
     - high
     - Trunk stages and leaf drivers are sized at slow. A trunk stage is cut
       at 700 um, since the clock wire's resistance binds before its
       capacitance (about 0.33 pF a stage) does.
     - the clock-pin slew of every pin of the tree, at slow and fast, in func
       and shift (``scripts/check_clocks.tcl``) on the release run's layout
   * - E2
     - The decoder selects the next state address at the end of its second
       loop cycle and the state SRAM reads it on the next edge, so an early
       clock on that SRAM shortens the loop's path by the whole interval,
       while its read path already has about 2 ns of slack.
     - high
     - Each port's interval comes from its own read and input slacks. The
       decoder's state SRAM gets none.
     - the macro intervals of the tree stage and of the clocks check, and the
       setup slack of the decoder's address path at slow in the release run
   * - E3
     - BIST clocks the macros while the datapath gate is stopped, so the SRAM
       port gates hang on the ungated clock and every macro path runs between
       the trees. With the gate at the root about 3.2 ns of latency a side is
       unshared, 2 x 5% x 3.2 = 0.32 ns of OCV, against 0.12 ns with a gate
       beside each region's tap.
     - medium
     - The datapath gate is cloned at each region's tap, and each clone's
       tree is balanced against its region's ungated tree.
     - the gated and ungated arrivals of each region at the tree stage and in
       the clocks check; the worst macro paths at slow in the release run;
       equivalence on the final netlist with the clones
   * - E4
     - Each mW saved in the tree removes about 2,200 um2 of buffers, so
       21.5 mW is up to 0.9 point of the core, and less SRAM hold padding
       removes more, which could take run 13's 52.79% under 51%.
     - medium
     - The tree's area is projected from run 13's database before the release
       run (51.70%, the tree alone). No cell is added to hold the figure.
     - the routed utilization check of the release run: runs 15 and 16 read 50.94%,
       since the hold buffers fell by a further 0.43 point, and the miss is
       listed in ``signoff/pending``
   * - E5
     - With the multiplexer's ``clk`` input at the registers' latency, the
       registers behind it clock about 0.3 ns late at fast, against about
       0.17 ns that a chain link into them tolerates.
     - low
     - The ``clk`` tree feeds each clock multiplexer early by the delay of the
       multiplexer and its own tree, and the spread in ``shift`` is reported.
     - hold in ``shift`` at fast in the release run; the shift simulation on
       the final netlist
   * - F1
     - Run 16 reads 50.94% against the specification's 51.0 to 53.0%. The
       spares stay near 2% and the 16 revision tie cells add about 116 um2,
       so the rebuild lands near the same figure while every release 1.2
       target must hold.
     - high
     - Utilization stays listed. The spares' share follows from their mix
       and the 200 um reach, never from the utilization figure, and no cell
       is added to reach a size.
     - the routed utilization check of the release run, listed while under
       the band; the share on the final layout in ``scripts/check_spares.tcl``
   * - F2
     - The kit's antenna ratio is 200 on Metal1 to Metal5 for a gate with no
       diffusion on its net. An ``sg13g2_a21o_1`` input (0.2132 um2) tolerates
       about 42.6 um2 of metal, about 213 um of minimum wire, and a 300 um
       Metal3 branch to a spare gate reads about 280. The router's repair
       adds a diode cell, which a metal-only change cannot add.
     - high
     - Every group holds two unconnected ``sg13g2_antennanp`` cells. A metal
       change mends a broken net with a spare diode or a layer change.
     - the two diodes of every group in ``scripts/check_spares.tcl`` on the
       final layout; the antenna and base-layer checks on the metal change's
       layout
   * - F3
     - Found from register names alone, release 1.4's change needs about
       fifteen gates, among them three-input gates and an AOI22, while a
       group of about 2% held no flip-flop and no such gate, and one change
       could empty a group.
     - medium
     - The mix holds those kinds, and the change is derived gate by gate on
       the tree stage's netlist and counted against the spares within reach
       of the register file before the release run, leaving every group it
       draws from with a flip-flop and gates.
     - ``scripts/eco_fit.tcl`` on the tree stage, with its count in the
       release record; the spare check on the metal change's layout
   * - F4
     - The base-layer fill is drawn into the GDS and not into the database,
       and placement can differ with the thread count or the tool build, so a
       metal change drawn on a rebuild made elsewhere passes its frozen check
       against that rebuild while it no longer matches the released base.
     - medium
     - The release run writes a fingerprint of the base (the sorted instance
       list with masters, origins and orientations, and the GDS's base
       layers), committed with its generator, at a pinned thread count, and
       the metal change stops where the rebuild differs.
     - ``scripts/fingerprint.sh --compare`` at the start of the metal change;
       run 18's fingerprint is committed, and the comparison fails on a copy
       of run 18's database with one filler cell moved (run 18's record)
   * - F5
     - The 1024x32 macro is 685.5 by 385.4 um. With groups at the middles of
       its edges and at its corners, a point on the long axis 117 um from the
       centre is 225 um from every group; the band-buffer macros give 232 um
       the same way.
     - medium
     - The planner samples the whole core, macro interiors included, and puts
       each group at the place nearest the farthest point. A macro whose pin
       side cannot reach its axis gets groups at an even pitch along its back
       edge first (``doc/floorplan.rst``).
     - the farthest point from a group and from a spare flip-flop in
       ``scripts/check_spares.tcl`` on the final layout
