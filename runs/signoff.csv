name,figure,value
brc_chip,bench_busy_from_ns,2.33505e+06
brc_chip,bench_busy_to_ns,3.51584e+06
brc_chip,bench_copy_band_change_cycles,12.1
brc_chip,bench_copy_cycles_per_typical_line,80
brc_chip,bench_copy_cycles_per_typical_line_busy,80
brc_chip,bench_cycles,739672
brc_chip,bench_dense_pixels_per_kcycle,499.9
brc_chip,cell_area_um2,989175
brc_chip,core_area_um2,5.02923e+06
brc_chip,die_area_um2,8.79766e+06
brc_chip,excepted_endpoints,1532
brc_chip,exceptions,21
brc_chip,hold_slack_ns,0.056902
brc_chip,max_delays_ns,68.29
brc_chip,multicycles,3
brc_chip,period_ns,9.43
brc_chip,power_mw,79.3818
brc_chip,setup_slack_ns,0.332872
brc_chip,synth_cells,57916
brc_chip,timed_endpoints,54487
brc_chip,wire_length_um,3.92938e+06
