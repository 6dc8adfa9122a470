name,figure,value
brc_chip,bench_busy_from_ns,2.33505e+06
brc_chip,bench_busy_to_ns,3.51584e+06
brc_chip,bench_copy_band_change_cycles,12.1
brc_chip,bench_copy_cycles_per_typical_line,80
brc_chip,bench_copy_cycles_per_typical_line_busy,80
brc_chip,bench_cycles,739672
brc_chip,bench_dense_pixels_per_kcycle,499.9
brc_chip,cell_area_um2,991161
brc_chip,core_area_um2,5.02923e+06
brc_chip,die_area_um2,8.79766e+06
brc_chip,excepted_endpoints,1712
brc_chip,exceptions,21
brc_chip,hold_slack_ns,0.066423
brc_chip,max_delays_ns,49.43
brc_chip,multicycles,3
brc_chip,period_ns,9.43
brc_chip,power_mw,80.774
brc_chip,setup_slack_ns,0.248528
brc_chip,synth_cells,57397
brc_chip,timed_endpoints,54517
brc_chip,wire_length_um,3.92857e+06
brc_chip_eco,bench_busy_from_ns,2.34557e+06
brc_chip_eco,bench_busy_to_ns,3.51584e+06
brc_chip_eco,bench_copy_band_change_cycles,12.1
brc_chip_eco,bench_copy_cycles_per_typical_line,80
brc_chip_eco,bench_copy_cycles_per_typical_line_busy,80
brc_chip_eco,bench_cycles,741907
brc_chip_eco,bench_dense_pixels_per_kcycle,499.9
brc_chip_eco,cell_area_um2,991161
brc_chip_eco,core_area_um2,5.02923e+06
brc_chip_eco,die_area_um2,8.79766e+06
brc_chip_eco,excepted_endpoints,1720
brc_chip_eco,exceptions,21
brc_chip_eco,hold_slack_ns,0.066558
brc_chip_eco,max_delays_ns,49.43
brc_chip_eco,multicycles,3
brc_chip_eco,period_ns,9.43
brc_chip_eco,power_mw,80.8634
brc_chip_eco,setup_slack_ns,0.248576
brc_chip_eco,synth_cells,56624
brc_chip_eco,timed_endpoints,54527
brc_chip_eco,wire_length_um,3.9354e+06
