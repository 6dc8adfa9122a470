# Filler cells, metal fill and final views

source flow/scripts/load.tcl
load_stage $flow_dir/13_eco.odb 1
set block [ord::get_db_block]
set reports $flow_dir/reports
file mkdir $reports

# Fill the remaining row sites
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
connect_supplies
puts "filler cells placed"

# Fill every metal layer
source flow/scripts/metal_fill.tcl

# Write the database, the views and the extraction
set final_dir $flow_dir
set final_prefix 14
source flow/scripts/write_final.tcl
