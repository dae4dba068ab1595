name,figure,value
hazelnut_ldb,bench_ppi_bytes_per_cycle_a,3.9986
hazelnut_ldb,bench_ppi_bytes_per_cycle_b,2.999
hazelnut_ldb,cell_area_um2,821346
hazelnut_ldb,core_area_um2,3.97301e+06
hazelnut_ldb,die_area_um2,4.0605e+06
hazelnut_ldb,excepted_endpoints,2392
hazelnut_ldb,exceptions,73
hazelnut_ldb,hold_slack_ns,0.094891
hazelnut_ldb,max_delays_ns,21.801
hazelnut_ldb,period_ns,8.333
hazelnut_ldb,power_mw,52.2331
hazelnut_ldb,setup_slack_ns,0.306321
hazelnut_ldb,synth_cells,21221
hazelnut_ldb,timed_endpoints,80319
hazelnut_ldb,wire_length_um,2.6503e+06
