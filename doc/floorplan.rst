Floorplan, clocks and power
===========================

The floorplan follows the data flow. Compressed words enter at the west pads,
lines are decoded west of the die's centre into the band-buffer column at the
centre, and the transposer, filter and encoders east of the column send
packets out through the east pads. The figures below are for
``BAND_LINES`` = 24, with four band-buffer macros; the scripts in
``flow/scripts`` find every object by query and derive every position from the
macro sizes, so another band height gives another outline from the same
scripts.

Core and die
------------

The core outline is frozen with the RTL. It was sized so that the routed
cell and macro area of run 7, the first full pass, fills 52% of it. Before
freeze the core came from 1.35 times the synthesized cell area, which run 7
exceeded by its 2,811 antenna diodes and its repair, so it routed at 53.31%.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - macro area, 4 x 1024x64, 2 x 512x16, 1024x32, 512x32
     - 1.577 mm2
   * - routed cell area of run 7, decap and filler aside
     - 1.038 mm2
   * - core area at 52%
     - 5.028 mm2
   * - core, frozen, 4,880 sites by 568 rows
     - 2342.40 x 2147.04 um
   * - edge: core ring margin, pad, bond pad, seal-ring offset
     - 40 + 180 + 70 + 70 = 360 um, rounded up to the row and site grid
   * - die, frozen
     - 3062.40 x 2872.80 um

``CORE_SIZE`` (width and height in um) overrides the outline for a trial. On
the frozen outline the placed design is at 49.0%.

Macros
------

All SRAMs have their pins along one long edge, so a macro in R0 faces its pins
south and one in MX faces them north.

- The four band-buffer macros stand in one column at the centre of the core,
  in two pairs. The macros of a pair face each other across a 120 um pin
  channel, which holds the read registers, the write data and the address
  lines. The two pairs stand back to back with a 20 um row gap between them,
  kept free of halos for a spare-cell group. At 33 lines and more the column
  becomes two columns side by side.
- The decoder-state SRAM lies in the middle of the west half, pins south,
  with the receiver between it and the west pads.
- The differential-state SRAM and the prediction table face each other across
  a channel in the south-east, against the east edge of the core, and the
  base-state SRAM stands in the north-east corner. The strip between the band
  column and these macros is 78 um wide, which leaves the transposer room on
  the column's east side and lets the grid's straps reach the rows there.
- Every macro has a 10 um keep-out, except at the backs of the band-buffer
  pairs. The macro script fails on a strip of rows between two keep-outs
  narrower than 30 um, because the grid cannot reach such a strip.

SRAMs use Metal1 to Metal4, so only Metal5 crosses them, and north-south
signals go around the column through the strips along the north and south
edges. The ring port, the register file and BIST lie north; the clock root
and the test logic lie south, near the ``clk`` pad.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Signals
     - Pads
   * - west
     - input port
     - 19 signal, 3 core supply, 2 I/O supply
   * - east
     - output port
     - 19 signal, 3 core supply, 2 I/O supply
   * - north
     - register ring and status
     - 8 signal, 3 core supply, 2 I/O supply
   * - south
     - clock, reset and test
     - 12 signal, 3 core supply, 2 I/O supply

The gaps between pads are filled with the kit's I/O fillers, with corner
cells at the four corners and a 70 um bond pad in front of each pad.

Clocks
------

``clk`` enters at the south pad. ``in_clk`` and ``ring_clk`` have trees of
their own behind their clock multiplexers, which ``test_mode`` switches to
``clk`` in ``shift``. ``clk_div2`` is defined on the divider's clock buffer and
``out_clk`` on its pad. The output data leave through matched pads, so hold at
the fast corner needs about 0.7 ns of delay on the data side, and three delay
cells stand ahead of each output pad.

Clock tree
----------

The ``clk`` tree is a trunk from the pad to one tap in each region, a clone of
the datapath clock gate beside each tap, and leaf trees below the taps.
``flow/scripts/clock_tree.tcl`` builds it on the placed database and finds
every object by query. The tree builder only builds the leaf trees; the trunk,
the clones and the branch delays are placed by the script. The figures in this
section are the tree stage's own, on placement estimates at slow, from run 15,
whose placement is run 13's. Run 16, the release run of release 1.2, has the
same tree stage byte for byte. Figures of the routed tree are in the runs'
records.

Regions and taps
~~~~~~~~~~~~~~~~

The band-buffer column splits the core. Its x extent, and the bottom and top
of its lowest and highest macro, give five regions (``clock_regions.tcl``).
The column's registers lie in its two pin channels, so the column has a tap in
each. A tap stands at the centre of its region's sinks, moved off a macro
where the centre falls on one.

.. list-table::
   :header-rows: 1

   * - Tap
     - Region
     - Gated registers
     - Ungated registers
     - Tap (um)
   * - west
     - west of the column
     - 2,232
     - 119
     - 874, 1485
   * - column_south
     - column, channel of macros 0 and 1
     - 245
     - 119
     - 1536, 1031
   * - column_north
     - column, channel of macros 2 and 3
     - 201
     - 134
     - 1533, 1848
   * - east
     - east of the column
     - 3,016
     - 414
     - 2267, 1556
   * - north
     - above the column
     - 309
     - 0
     - 1784, 2359
   * - south
     - below the column
     - 511
     - 0
     - 1408, 532

Trunk
~~~~~

The trunk is a fishbone of ``sg13g2_buf_16``. A root on the core's south edge
in front of the pad drives a hub in the south strip, below the column, and the
hub drives one spoke to each tap (the south tap, 157 um away, hangs on the
hub's own net). The pad's output is weak, so an ``sg13g2_buf_2`` beside the
root takes it.

No trunk wire crosses the column from south to north. The SRAMs take every
layer up to Metal4, and Metal5 above them runs east to west, so a wire laid
north to south over the column is routed round it. A first start of run 15
had its trunk cross the column that way, from a hub in the pin channel, and
its routed stages read up to 0.331 ns at slow. Each path of the trunk is
therefore chosen as the shortest of an L either way and a detour through a
corridor 40 um west or east of the column, among those that cross the least
macro area; every path of run 15 crosses none. The column's taps are reached
through the east corridor and along their pin channels, and the north tap
through the same corridor.

A stage is cut at 700 um. The clock slew limit of 150 ps must hold at slow,
where the fitted clock wire has 0.884 ohm and 0.178 fF a micron
(``layer_rc.tcl``). On that wire a 700 um stage holds 0.125 pF, well under
the 0.33 pF at which an ``sg13g2_buf_16`` reaches 150 ps at slow, so the
wire's resistance binds first: its Elmore delay grows with the square of the
length. The stages of run 15 read, at slow:

.. list-table::
   :header-rows: 1

   * - Path
     - Length (um)
     - Stages
     - Slew at each stage's load (ns)
   * - root to hub
     - 132
     - 1
     - 0.039
   * - hub to the west tap
     - 1,643
     - 3
     - 0.083 to 0.085
   * - hub to the east tap
     - 1,794
     - 3
     - 0.092 to 0.095
   * - hub to the column_south tap
     - 1,393
     - 2
     - 0.109 to 0.113
   * - hub to the column_north tap
     - 2,213
     - 4
     - 0.085 to 0.086
   * - hub to the north tap
     - 2,473
     - 4
     - 0.094 to 0.097

The trunk is routed like every other clock net, on Metal2 to Metal5. It
carries no non-default rule, because the later timing repair stops on a net
that has one (ODB-0445).

Each SRAM port gate and clock multiplexer that lies over a quarter stage from
its tap gets a trunk stage of its own from the tap (seven in run 15), so that
a tap drives only short wires. ``in_clk`` and ``ring_clk`` get trunks of the
same kind from their pads to their multiplexers (478 and 3,157 um), which end
on an ``sg13g2_buf_4`` beside the multiplexer.

Leaf trees
~~~~~~~~~~

Below each tap the tree builder clusters at most 8 sinks, the kit's fanout
limit, within 60 um, on ``sg13g2_buf_8``. The levels above the clusters span
up to 900 um in the east region and use ``sg13g2_buf_16``: with
``sg13g2_buf_8`` there, nets of 500 to 960 um read 0.15 to 0.21 ns at slow.
Where the builder drives more than 8 clusters from one root, the stage splits
the net (4 buffers in run 15). A clone's and a multiplexer's output is too
weak for an ``sg13g2_buf_16``, so each drives its tree through an
``sg13g2_buf_4`` (``sg13g2_buf_2`` after a multiplexer) kept beside it.

The tree builder clusters by straight distance, but no wire crosses a macro
north to south, because the macros take every layer but Metal5. A spare
flip-flop in the 22 um channel between the band-buffer SRAMs 1 and 2 is
reached only from the channel's ends, and the builder can also leave a branch
buffer on the far side of the decoder's SRAM from its loads. Once the leaf
trees are legalized, each register or buffer load that no L-shaped path from
its driver reaches clear of the macros, and whose way round them is over
250 um longer than the straight one, moves to a tree net of the same root
that reaches it clear of them: a net of its own depth within 150 um, or a net
one level up within 700 um through a new buffer halfway along, so that the
load keeps its levels. The move is taken only where the estimated arrival
stays within 0.05 ns. A buffer load that no such net takes is fed round the
macros from its own driver. The electrical ECO feeds any register pin that
still reads over 150 ps on the routes the same way.

Run 15's tree has 1,008 ``sg13g2_buf_8``, 443 ``sg13g2_buf_16``, 97
``sg13g2_buf_2`` delay buffers and 12 ``sg13g2_buf_4``, and its registers lie
13 to 19 cells from the pad.

Datapath gate clones
~~~~~~~~~~~~~~~~~~~~

BIST clocks the macros while the datapath gate is stopped, so the SRAM port
gates and collars hang on the ungated clock and every macro path runs between
the gated and the ungated tree. The datapath gate is therefore cloned once for
each tap, beside it, and each clone takes the gate's enable and test enable,
so the datapath clock stops and starts on the same edges everywhere. The
region with the most gated registers (east) keeps the gate itself
(``u_core.u_datapath_clock_gate.gate_cell``); the others get
``u_core.u_datapath_clock_gate.gate_cell_<tap>``. Only the depth below a tap
is then unshared between a gated and an ungated register.

Branch delays
~~~~~~~~~~~~~

Each tap feeds its branch roots: the clone, the root of the ungated
registers, and the SRAM port gates and clock multiplexers of its region. Once
the leaf trees are built, the stage reads the mean register arrival of every
branch at slow and delays each root with ``sg13g2_buf_2`` stages, one at a
time, until the branch lands within 0.05 ns of its target. A register branch
aims at the latest register branch's mean (2.888 ns in run 15).

.. list-table::
   :header-rows: 1

   * - Branch
     - Registers
     - Mean before delays (ns)
     - Delay buffers
     - Min, mean, max after (ns)
   * - gated west
     - 2,232
     - 2.797
     - 1
     - 2.766, 2.908, 2.963
   * - gated east
     - 3,016
     - 2.888
     - 0
     - 2.729, 2.884, 2.934
   * - gated column_south, column_north
     - 245, 201
     - 2.240, 2.535
     - 6, 3
     - 2.751 to 2.929
   * - gated north, south
     - 309, 511
     - 2.646, 1.950
     - 2, 9
     - 2.823 to 2.926
   * - ungated east, west
     - 414, 119
     - 2.491, 2.250
     - 4, 6
     - 2.745 to 2.973
   * - ungated column_south, column_north
     - 119, 134
     - 2.142, 2.363
     - 8, 5
     - 2.894 to 3.001

The 7,300 ``clk`` registers lie between 2.729 and 3.001 ns at slow, a spread
of 0.272 ns, and the 17 ``clk`` port registers within 0.019 ns of the mean.

SRAM port intervals
~~~~~~~~~~~~~~~~~~~

Each SRAM port's clock is set early against the mean of its read registers by
an interval of its own. An early clock gives the read path time and shortens
the hold fixing on the SRAM inputs, and it takes the same time from the paths
into the SRAM. The stage reads, on ideal clocks before the tree, each port's
worst read slack and worst input setup slack at slow, and sets the interval
to half their difference, so that both end with the same margin, at most
0.7 ns. The cap keeps each port's feed on its region's tap: the tap leads the
registers by about the depth of a leaf tree, and 0.7 ns already gives every
read path 1.5 ns or more. The decoder's state SRAM gets no interval, because
the decoder selects the next state address at the end of its second loop
cycle and the SRAM reads it on the next edge, so an early clock would shorten
the context loop's path by the whole interval.

The kit's SRAM Liberty gives, at a 0.06 ns clock slew and a 10 fF load:

.. list-table::
   :header-rows: 1

   * - Macro
     - Clock to output, slow / fast (ns)
     - Worst address hold, slow / fast (ns)
   * - 1024x64 (band buffer)
     - 7.33 / 2.69
     - 1.38 / 0.64
   * - 2P 512x16 (decoder and base states)
     - 6.40 / 2.34
     - 1.38 / 0.64
   * - 2P 1024x32 (differential states)
     - 7.46 / 2.74
     - 1.38 / 0.64
   * - 512x32 (prediction table)
     - 6.43 / 2.36
     - 1.38 / 0.64

.. list-table::
   :header-rows: 1

   * - Port
     - Read slack (ns)
     - Input slack (ns)
     - Planned interval (ns)
     - Interval at the tree stage (ns)
   * - band buffer 0 to 3, A
     - 0.846 to 0.972
     - 7.530 to 7.639
     - -0.700
     - -0.644 to -0.664
   * - base state A
     - 1.983
     - 7.348
     - -0.700
     - -0.631
   * - base state B (write)
     - 1.945
     - 7.660
     - -0.700
     - no read registers
   * - differential state A
     - 0.885
     - 6.869
     - -0.700
     - -0.636
   * - differential state B (write)
     - 0.843
     - 7.756
     - -0.700
     - no read registers
   * - prediction table A
     - 1.905
     - 6.777
     - -0.700
     - -0.681
   * - decoder state A and B
     - 1.511, 1.944
     - 4.428, 7.064
     - 0
     - on the register target (2.925 and 2.922 ns)

A read register is one that an output pin reaches through buffers alone; the
decoder's outputs and the write ports' outputs reach none.

Port registers and clock multiplexers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port registers are leaves of their region's tree, so the balanced tree
holds them at their clock's mean, and the timing ECO adds no clock-pin delay
buffer for them unless one of them lies over 0.10 ns early on the routes.

Each clock multiplexer is moved to the centre of its registers (the placer
left the ring clock's 750 um from them). Its ``clk`` input is fed early by the
delay of the multiplexer and its own tree, read from its own clock's arrival
in ``func``, so that in ``shift`` the registers behind it land with the other
``clk`` registers: 2.880 ns (ring) and 2.858 ns (input port) against the
2.888 ns target in run 15.

Area and power
~~~~~~~~~~~~~~

The tree's area was projected from run 13's database before the release run.
Run 13's final layout has 2,375 clock repeaters of 99,921 um2. Run 15's tree
stage has 1,560 of 44,925 um2, so the tree gives back 54,996 um2, 1.09 points
of the 5.029 mm2 core, which projects run 13's 52.79% to 51.70% before any
change in hold buffers. That is within one point of 52%, so the release went
on; no cell is added to hold the figure. On placement estimates at slow, with
every clock free-running, the clock network draws 20.41 mW at run 15's tree
stage against 37.92 mW at run 13's.

Power
-----

The grid has a core ring on TopMetal1 and TopMetal2, straps on both layers
across the core, Metal1 rails along the rows, and Metal5 straps over each
macro that meet its Metal4 supply pins. The ring is fed only by the 12 core
supply pads, three on each edge. TopMetal2 lines wider than 5 um that run side
by side for more than 50 um stay 5 um apart. Signals route on Metal1 to
Metal5 and share Metal5 with the macro straps.

The IR-drop limit is 1.6% per rail at the workload's power, which is 2% at
1.25 times the peak load, because the workload run is that peak load. The
power is read from the window of the workload run in which the decoder, the
transposer, the filter and both encoders are all busy.

Scan
----

Every flip-flop is swapped for a scan flip-flop before the grid is built, and
the four chains are stitched by placement after global placement, balanced to
within one flip-flop. No chain ends on the first stage of a synchroniser.
Each chain's ends pass through an AND gate with ``test_mode``, placed at the
pad: ``scan_in`` reaches the first flip-flop and the last flip-flop reaches
``scan_out`` only in test mode. Outside test the scan pads then carry no data
and do not switch, and no functional timing path reaches them. In shift, the
chains cross between the clock trees that ``test_mode`` puts on ``clk``, so
hold is repaired a second time with the shift constraints alone
(``flow/scripts/repair_shift.tcl``).

The level is ``brc_chip``, one flat level, so there is no hierarchy to time
across and no timing budget between levels.

Spare cells and metal revision
------------------------------

A revision of the part after tapeout is cheapest when it changes only metal
and vias. The base layout therefore carries spare groups of unused cells
spread over the core, and an ID revision byte that a metal change can
rewrite. The groups take about 2% of the cell area, and every point of the
core, macro interiors included, lies within 200 um of one.

Group mix
~~~~~~~~~

The mix follows the changes that a metal change usually makes:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Change
     - Cells
   * - a state bit with its write enable and clear
     - a flip-flop, a multiplexer for the enable, an AND-OR for the event
       over the clear
   * - a decode term of a few address bits
     - three-input NAND and NOR, an AOI22, two-input NAND, NOR and AND
   * - an edge from a register's D and Q
     - an XOR
   * - an inversion
     - an inverter
   * - a buffer for a longer wire
     - a 4x buffer
   * - a new branch that breaks the antenna ratio
     - an antenna diode

The kit's antenna ratio is 200 on Metal1 to Metal5 for a gate whose net has no
diffusion. An ``sg13g2_a21o_1`` input has 0.2132 um2 of gate, so it tolerates
about 42.6 um2 of metal, about 213 um of minimum-width wire, and a new 300 um
branch on Metal3 reads about 280. The router's repair would add a diode cell,
which a metal change cannot do, so each group holds two unconnected diodes
that a change can join to a long new net.

Each group holds two flip-flops, so that a change that takes one leaves the
group with one for the next change. They are the design's own scan flip-flop
with reset. A tie-low cell holds every gate input and the flip-flops' D pins
low, and a tie-high cell holds their resets inactive. Cell sizes are from the
kit's LEF, on rows 3.78 um high:

.. list-table::
   :header-rows: 1
   :widths: 40 15 20 25

   * - Cell
     - Count
     - Width (um)
     - Area (um2)
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - 16.80
     - 127.01
   * - ``sg13g2_mux2_1``
     - 1
     - 4.80
     - 18.14
   * - ``sg13g2_a21o_1``
     - 1
     - 3.36
     - 12.70
   * - ``sg13g2_a22oi_1``
     - 1
     - 2.88
     - 10.89
   * - ``sg13g2_nand3_1``, ``sg13g2_nor3_1``
     - 1 each
     - 2.40
     - 18.14
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 1 each
     - 1.92
     - 14.52
   * - ``sg13g2_and2_1``
     - 1
     - 2.40
     - 9.07
   * - ``sg13g2_xor2_1``
     - 1
     - 3.84
     - 14.52
   * - ``sg13g2_inv_2``
     - 1
     - 1.92
     - 7.26
   * - ``sg13g2_buf_4``
     - 1
     - 3.84
     - 14.52
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 1 each
     - 1.92
     - 14.52
   * - ``sg13g2_antennanp``
     - 2
     - 1.44
     - 10.89
   * - group
     - 17
     - 72.00
     - 272.16

The cells stand in one row, two sites apart for the placement padding, so a
group is 87.36 um long.

Number and places
~~~~~~~~~~~~~~~~~

``flow/scripts/spares.tcl`` plans the groups after global placement. It
samples the core every 10 um, macro interiors included, as the spare check
does, and collects the places a group can take: open rows on a 20 um grid,
the row against each macro's back edge and beyond the ends of its pin row,
and the first free row past the keep-out along the rest of the pin edge. It
then puts each group at the place nearest the farthest sampled point, until
every point is within 197 um. A point within 200 um that no place can bring
nearer is left as it is. Every place lies on a row that exists, so the
planned distances are the ones that the check measures. The count follows
from that reach and the share from the mix.

The worst point beside a large macro lies on its long axis, not at its
centre. Rows within 2.2 um of a macro are cut, so the row along its back
edge lies 3.78 um off the edge, and along its pin edge the first free row
lies past the 10 um keep-out. A point inside the macro at distance v from a
side's row is reached by a group in that row up to d = sqrt(200^2 - v^2)
past either end of the group. The band-buffer macros (784.5 by 336.5 um)
give v of about 177 um at the sampled row nearest their axis and d of about
93 um, and the search covers them. The differential-state SRAM, the 1024x32
macro (685.5 by 385.4 um), has pins along the whole of its north edge, whose
first free row lies 11.5 um past the edge, and its east end meets the core's
edge. Its rows lie 400.7 um apart, so the points of its axis midway between
them are 200.3 um from both rows, and no place that the rows allow brings
them within 200 um. On the 10 um samples the row nearest the axis (y =
612.88 um) is 199.8 um from the north row and 200.9 um from the south row,
so it can be reached only from the north, and only 8.5 um past a group's
end. With groups only at the middles of the edges and at the corners, a
point on the axis 117 um from the centre would be 225 um from every group.

The search closes a gap between two groups in a row by a group centred on
the gap's worst point, which must clear both neighbours, so it cannot close a
gap where d is under half a group. A side with such a d gets groups along
its whole length first, at an even pitch that leaves at most 2d between
them. The planner works d out for each long side of each macro from the
sampled rows inside it that the side is nearer to. Only the north side of the
1024x32 macro needs it:

   n = ceil((685.5 - 87.36) / (87.36 + 2 x 8.5 - 1)) + 1 = 7

groups, 12.3 um apart.

Every group is snapped to its row, fixed, and its row's keep-out is opened
where it stands in a halo, right after global placement, and detailed
placement moves the spread cells aside. Groups fixed ahead of global
placement left the logic spread differently and crowded its global routes,
so that the timing repair on them ended 1.5 ns short. The gates, tie cells,
diodes and tie nets are kept through repair.

Spare flip-flops
~~~~~~~~~~~~~~~~

The spare flip-flops are clock sinks and scan-chain members like any other
flip-flop, so they are placed with their groups before the tree and the
stitching. Each has its clock pin on the ``clk`` pad's own net, so the tree
builder takes it as a sink of the ungated tree of its region, D on the
group's tie-low net, RESET_B on its tie-high net, and SCE on the scan enable.
Stitching then puts it in a chain by its place, as any other flip-flop, and
keeps it off a chain's end, where the wire to the pad would get it upsized.
In ``func`` it goes to 0 on the first edge and drives only the next scan
input. The flip-flops are not ``dont_touch``, because the tree builder cannot
connect the clock pin of such a cell (ODB-0370), so the spare check counts them
on the final layout.

A metal change takes a spare flip-flop by moving D to its new logic and, for a
bit cleared by the core reset, RESET_B to the reset net of its neighbours. The
clock then arrives balanced, the cell has been tested by scan, and the chains
keep their length and order.

Revision cells
~~~~~~~~~~~~~~

``rtl/brc_revision.sv`` drives ID[7:0] from one kept tie cell a bit
(``u_core.u_regfile.u_revision.bit<N>_tie``), with a spare tie cell of the
other value (``bit<N>_spare``) beside it. Revision 0x01 takes bit 0 from an
``sg13g2_tiehi`` and bits 1 to 7 from ``sg13g2_tielo``. The cells are
``dont_touch`` from the floorplan stage on, after their supplies are
connected, so the tie repair and the tie sharing of the electrical ECO leave
them alone. Global placement puts each kept cell beside its load in the
register file's read logic, the stage puts each spare against its kept cell,
and detailed placement legalizes both. A revision change moves a bit's wire
from the kept cell's output to the spare's, a few microns on Metal1 or
Metal2; 0x01 to 0x02 moves bits 0 and 1.

Trial on the first change
~~~~~~~~~~~~~~~~~~~~~~~~~

The mix was tried on the first planned metal change, a band-closed interrupt
(STATUS[6], IRQ_ENABLE[6] and revision 0x02). ``eco/band_irq.tcl`` gives
that change gate by gate, with every net found from a register's name, and
``scripts/eco_fit.tcl`` counts it on the tree stage's database against the
groups within 400 um of the register file's registers. It needs two
flip-flops and 18 gates:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Cell
     - Needed
     - Used for
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - STATUS[6], IRQ_ENABLE[6]
   * - ``sg13g2_a21o_1``
     - 3
     - event over clear, seventh ``irq`` term, read bit 6
   * - ``sg13g2_and2_1``
     - 3
     - enable load, clear of each bit while the core is held in reset (from
       the Q pin of ``core_block``, which resets to 1 and so holds its
       complement)
   * - ``sg13g2_nor2_1``
     - 3
     - address decode, write select, read select
   * - ``sg13g2_nand3_1``
     - 2
     - address decode, clear
   * - ``sg13g2_xor2_1``, ``sg13g2_nand2_1``, ``sg13g2_nor3_1``,
       ``sg13g2_inv_2``, ``sg13g2_mux2_1``, ``sg13g2_a22oi_1``,
       ``sg13g2_buf_4``
     - 1 each
     - access, write access, address decode, address bit 0, enable, read
       select, a copy of request data bit 6 that also takes over its
       register's scan load

The release record gives the count on its own tree stage, with the groups
drawn from and what each keeps. The change's logic is proved against the
register file's intent by ``eco/band_irq_check.sh``.

Frozen outline and pins
-----------------------

Releases after 1.0 rebuild the layout from synthesis on the outline and pads
of release 1.0. The start file ``signoff/frozen/brc_chip_release_1_0.def``
holds what must stay: the die area, the bottom and top rows, whose box is the
core, and the 58 signal pins with their bond-pad shapes on TopMetal2. It also
lists the eight SRAM macros, unplaced, because the sign-off reads the start
file as a netlist and stops on one without cells. The supply pins are left
out, since the check compares signal pins only.

You regenerate the file with ``make frozen-start``, which runs
``scripts/frozen_start.tcl`` on ``build/flow/2_floorplan.odb``. The pins and
the outline do not change after the floorplan stage, so a floorplan built from
the release's commit gives the committed file exactly, and any difference in
``git diff`` means that the floorplan has moved.

The ``[frozen]`` table in ``signoff/brc_chip.toml`` names the file and keeps
``pins``, ``pin_order`` and ``outline``. The frozen check then compares the
final layout's signal pin shapes, their order along each edge, and the die and
core outlines with the start file. A failure names the pin with its old and
new shape.
