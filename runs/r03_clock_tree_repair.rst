Run 3: clock tree and timing repair
===================================

The clock tree stage (``flow/scripts/clock_tree.tcl``) was run on the placed
design of run 2, followed by the repair stage (``flow/scripts/repair.tcl``),
both with the slow and fast corners loaded and 8 threads.

Tree
----

The tree builder clusters at most 8 sinks a leaf, because the kit's fanout
limit of 8 holds on clock nets, and buffers the trunks every 100 um. It built
the ``clk`` tree from ``sg13g2_buf_16`` cells, 20 levels deep from the south
pad. The mean ``clk`` arrival at the registers is 2.97 ns at the slow corner.
From the stage log::

   u_core.g_band\[0\].u_sram.macro          A_CLK 2.516 ns, read registers 2.861 to 3.134 ns, macro late by -0.345 ns
   u_core.u_diff_sram.macro                 A_CLK 2.364 ns, read registers 2.959 to 3.002 ns, macro late by -0.595 ns
   clk       7155 registers, mean arrival 2.971 ns, 17 port registers, worst offset -0.022 ns (limit 0.30)
   in_clk     295 registers, mean arrival 1.246 ns, 17 port registers, worst offset +0.034 ns (limit 0.30)
   ring_clk   110 registers, mean arrival 2.235 ns, 7 port registers, worst offset +0.002 ns (limit 0.30)

Every macro clock arrives 0.3 to 0.7 ns before its read registers' clock,
inside the 0.9 ns that the read path allows in the other direction, and the
port registers of each clock lie within 35 ps of its mean arrival.

Three findings on the tree
--------------------------

The tree's own report showed a worst hold of -5.54 ns on ``out_data``. In a
session with only the fast corner loaded, the same path misses by 0.66 ns,
which is the output hold that the pad budget predicts. With both corners
loaded, ``out_clk`` takes the slow corner's latency against fast data. Hold
on ``out_valid`` and ``out_data`` is therefore left out of the flow's own
repair, and three ``sg13g2_dlygate4sd3_1`` cells are placed ahead of each of
the 17 output pads instead. Two cells left -0.15 ns at the fast corner, so a
third was added.

The scan enable showed hold misses of up to 1.46 ns at every ``SCE`` pin,
against its input delay of 0 ns at the port. The enable is static in every
mode, and sign-off holds it by case analysis, so hold from ``scan_en`` is left
out of repair as well. The shift paths through ``SCD`` are still repaired.

``test_mode`` is constant under case analysis, so the first repair left its
net unbuffered across the die, with a slew of 6.96 ns at the clock gates'
``SCE`` pins. The case is now lifted while ``repair_design`` runs.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - placed (run 2)
     - on the tree
     - repaired
   * - WNS, slow, func (ns)
     - -0.052
     - -2.723
     - -1.937
   * - TNS, slow, func (ns)
     - -0.27
     - -18.94
     - -5.28
   * - worst hold, fast (ns)
     - -0.632
     - -5.540
     - +0.027
   * - hold buffers
     -
     -
     - 584
   * - utilization
     - 50.1%
     -
     - 52.3%

Hold was also read in single-corner sessions on the repaired design: the
worst is +0.03 ns at the fast corner, on a band-buffer SRAM data pin.

What is still open
------------------

Every remaining setup miss is a ``scan_out`` port in ``func``, where the
specification's 1 ns output budget applies against ``clk``: ``scan_out[3]``
misses by 1.94 ns, ``scan_out[1]`` by 1.71 ns, ``scan_out[2]`` by 1.08 ns and
``scan_out[0]`` by 0.56 ns. The path is the tree's 3 ns of latency, the last
flip-flop of the chain, a wire from wherever the chain ends, and the 16 mA pad
into 10 pF. The chains are stitched from south to north, so chain 3 ends in
the north-east corner, 2.5 mm from its pad. Ending each chain on a flip-flop
near the south pads and a shallower trunk (a wider buffer distance) are the
next steps. Every other endpoint meets setup by at least 0.05 ns, the worst
being the differential encoder's write merge (``write0_word``).
