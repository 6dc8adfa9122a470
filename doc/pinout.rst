Pinout
======

The BRC has 78 pad cells on a 3062.4 x 2872.8 um die, each bonded through a 70 x 70 um bond pad
outside the pad ring. The tables give the signal or supply of every pad and the centre of its bond pad in um
from the lower-left corner of the die, from south to north on the west and east edges and from west to east
on the north and south edges. The page is generated from the final database by
``CHECK_ODB=build/flow/final.odb openroad -exit scripts/pinout.tcl``, and ``scripts/check_pinout.sh``
holds it to the database.

The tables come from the final database of run 22, the base with the table-write repair and the electrical ECO's second pass, and its metal revision.

West edge
---------

===========  =========  ===================  ===========  ===========
Signal       Direction  Pad cell             Bond x (um)  Bond y (um)
===========  =========  ===================  ===========  ===========
in_data[0]   input      sg13g2_IOPadIn       105.00       372.00
in_data[1]   input      sg13g2_IOPadIn       105.00       464.00
in_data[2]   input      sg13g2_IOPadIn       105.00       556.00
in_data[3]   input      sg13g2_IOPadIn       105.00       648.00
VDD          power      sg13g2_IOPadVdd      105.00       740.00
in_data[4]   input      sg13g2_IOPadIn       105.00       832.00
in_data[5]   input      sg13g2_IOPadIn       105.00       924.00
in_data[6]   input      sg13g2_IOPadIn       105.00       1016.00
in_data[7]   input      sg13g2_IOPadIn       105.00       1108.00
VSS          ground     sg13g2_IOPadVss      105.00       1200.00
in_valid     input      sg13g2_IOPadIn       105.00       1292.00
in_clk       input      sg13g2_IOPadIn       105.00       1384.00
IOVDD        power      sg13g2_IOPadIOVdd    105.00       1476.00
IOVSS        ground     sg13g2_IOPadIOVss    105.00       1568.00
in_ready     output     sg13g2_IOPadOut16mA  105.00       1660.00
in_data[8]   input      sg13g2_IOPadIn       105.00       1752.00
in_data[9]   input      sg13g2_IOPadIn       105.00       1844.00
in_data[10]  input      sg13g2_IOPadIn       105.00       1936.00
in_data[11]  input      sg13g2_IOPadIn       105.00       2028.00
VDD          power      sg13g2_IOPadVdd      105.00       2120.00
in_data[12]  input      sg13g2_IOPadIn       105.00       2212.00
in_data[13]  input      sg13g2_IOPadIn       105.00       2304.00
in_data[14]  input      sg13g2_IOPadIn       105.00       2396.00
in_data[15]  input      sg13g2_IOPadIn       105.00       2488.00
===========  =========  ===================  ===========  ===========

North edge
----------

=============  =========  ===================  ===========  ===========
Signal         Direction  Pad cell             Bond x (um)  Bond y (um)
=============  =========  ===================  ===========  ===========
VDD            power      sg13g2_IOPadVdd      458.00       2767.00
ring_clk       input      sg13g2_IOPadIn       636.00       2767.00
ring_sync_in   input      sg13g2_IOPadIn       814.00       2767.00
ring_data_in   input      sg13g2_IOPadIn       992.00       2767.00
IOVDD          power      sg13g2_IOPadIOVdd    1170.00      2767.00
ring_sync_out  output     sg13g2_IOPadOut16mA  1348.00      2767.00
VSS            ground     sg13g2_IOPadVss      1526.00      2767.00
ring_data_out  output     sg13g2_IOPadOut16mA  1704.00      2767.00
IOVSS          ground     sg13g2_IOPadIOVss    1882.00      2767.00
irq            output     sg13g2_IOPadOut16mA  2060.00      2767.00
bist_done      output     sg13g2_IOPadOut16mA  2238.00      2767.00
bist_fail      output     sg13g2_IOPadOut16mA  2416.00      2767.00
VDD            power      sg13g2_IOPadVdd      2594.00      2767.00
=============  =========  ===================  ===========  ===========

East edge
---------

============  =========  ===================  ===========  ===========
Signal        Direction  Pad cell             Bond x (um)  Bond y (um)
============  =========  ===================  ===========  ===========
out_data[0]   output     sg13g2_IOPadOut16mA  2957.00      372.00
out_data[1]   output     sg13g2_IOPadOut16mA  2957.00      464.00
out_data[2]   output     sg13g2_IOPadOut16mA  2957.00      556.00
out_data[3]   output     sg13g2_IOPadOut16mA  2957.00      648.00
VSS           ground     sg13g2_IOPadVss      2957.00      740.00
out_data[4]   output     sg13g2_IOPadOut16mA  2957.00      832.00
out_data[5]   output     sg13g2_IOPadOut16mA  2957.00      924.00
out_data[6]   output     sg13g2_IOPadOut16mA  2957.00      1016.00
out_data[7]   output     sg13g2_IOPadOut16mA  2957.00      1108.00
VDD           power      sg13g2_IOPadVdd      2957.00      1200.00
out_valid     output     sg13g2_IOPadOut16mA  2957.00      1292.00
out_clk       output     sg13g2_IOPadOut16mA  2957.00      1384.00
IOVDD         power      sg13g2_IOPadIOVdd    2957.00      1476.00
IOVSS         ground     sg13g2_IOPadIOVss    2957.00      1568.00
out_ready     input      sg13g2_IOPadIn       2957.00      1660.00
out_data[8]   output     sg13g2_IOPadOut16mA  2957.00      1752.00
out_data[9]   output     sg13g2_IOPadOut16mA  2957.00      1844.00
out_data[10]  output     sg13g2_IOPadOut16mA  2957.00      1936.00
out_data[11]  output     sg13g2_IOPadOut16mA  2957.00      2028.00
VSS           ground     sg13g2_IOPadVss      2957.00      2120.00
out_data[12]  output     sg13g2_IOPadOut16mA  2957.00      2212.00
out_data[13]  output     sg13g2_IOPadOut16mA  2957.00      2304.00
out_data[14]  output     sg13g2_IOPadOut16mA  2957.00      2396.00
out_data[15]  output     sg13g2_IOPadOut16mA  2957.00      2488.00
============  =========  ===================  ===========  ===========

South edge
----------

===========  =========  ===================  ===========  ===========
Signal       Direction  Pad cell             Bond x (um)  Bond y (um)
===========  =========  ===================  ===========  ===========
scan_in[0]   input      sg13g2_IOPadIn       419.00       105.00
scan_in[1]   input      sg13g2_IOPadIn       558.00       105.00
VSS          ground     sg13g2_IOPadVss      697.00       105.00
scan_in[2]   input      sg13g2_IOPadIn       836.00       105.00
scan_in[3]   input      sg13g2_IOPadIn       975.00       105.00
test_mode    input      sg13g2_IOPadIn       1114.00      105.00
scan_en      input      sg13g2_IOPadIn       1253.00      105.00
IOVDD        power      sg13g2_IOPadIOVdd    1392.00      105.00
clk          input      sg13g2_IOPadIn       1531.00      105.00
VDD          power      sg13g2_IOPadVdd      1670.00      105.00
rst_n        input      sg13g2_IOPadIn       1809.00      105.00
IOVSS        ground     sg13g2_IOPadIOVss    1948.00      105.00
scan_out[0]  output     sg13g2_IOPadOut16mA  2087.00      105.00
scan_out[1]  output     sg13g2_IOPadOut16mA  2226.00      105.00
VSS          ground     sg13g2_IOPadVss      2365.00      105.00
scan_out[2]  output     sg13g2_IOPadOut16mA  2504.00      105.00
scan_out[3]  output     sg13g2_IOPadOut16mA  2643.00      105.00
===========  =========  ===================  ===========  ===========
