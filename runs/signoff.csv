name,figure,value
hazelnut_ldb,bench_ppi_bytes_per_cycle_a,3.9986
hazelnut_ldb,bench_ppi_bytes_per_cycle_b,2.999
hazelnut_ldb,cell_area_um2,794999
hazelnut_ldb,core_area_um2,4.02747e+06
hazelnut_ldb,die_area_um2,4.11555e+06
hazelnut_ldb,excepted_endpoints,2188
hazelnut_ldb,exceptions,60
hazelnut_ldb,hold_slack_ns,0.058296
hazelnut_ldb,max_delays_ns,21.801
hazelnut_ldb,period_ns,8.333
hazelnut_ldb,power_mw,59.3729
hazelnut_ldb,setup_slack_ns,0.165353
hazelnut_ldb,synth_cells,27876
hazelnut_ldb,timed_endpoints,52833
hazelnut_ldb,wire_length_um,2.75065e+06
