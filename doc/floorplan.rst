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

``clk`` enters at the south pad and its tree is built from the south, around
the band-buffer column. The tree clusters at most eight sinks on a leaf,
because the kit's fanout limit of 8 applies to clock nets too. Each macro's
clock may arrive at most about 0.9 ns after its read register's clock,
because the 1024x32 macro's 7.48 ns clock-to-output, 5% OCV, 0.3 ns of
uncertainty and a scan flip-flop's setup leave that much of the 9.43 ns
period; the tree places every macro clock 0.3 to 0.7 ns ahead of its read
registers instead (run 3). ``in_clk`` and ``ring_clk`` have trees of their
own, and the registers at every port lie within 35 ps of their clock's mean
arrival. ``clk_div2`` is defined on the divider's clock buffer and
``out_clk`` on its pad. The output data leave through matched pads, so hold
at the fast corner needs about 0.7 ns of delay on the data side; three delay
cells stand ahead of each output pad.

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
