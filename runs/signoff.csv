name,figure,value
hazelnut_ldb,bench_ppi_bytes_per_cycle_a,3.9986
hazelnut_ldb,bench_ppi_bytes_per_cycle_b,2.999
hazelnut_ldb,cell_area_um2,818521
hazelnut_ldb,core_area_um2,3.92633e+06
hazelnut_ldb,die_area_um2,4.01331e+06
hazelnut_ldb,excepted_endpoints,2400
hazelnut_ldb,exceptions,73
hazelnut_ldb,hold_slack_ns,0.09971
hazelnut_ldb,max_delays_ns,21.801
hazelnut_ldb,period_ns,8.333
hazelnut_ldb,power_mw,47.2174
hazelnut_ldb,setup_slack_ns,0.303222
hazelnut_ldb,synth_cells,21399
hazelnut_ldb,timed_endpoints,80975
hazelnut_ldb,wire_length_um,2.61151e+06
