name,figure,value
hazelnut_ldb,bench_ppi_bytes_per_cycle_a,3.9986
hazelnut_ldb,bench_ppi_bytes_per_cycle_b,2.999
hazelnut_ldb,cell_area_um2,834192
hazelnut_ldb,core_area_um2,4.02913e+06
hazelnut_ldb,die_area_um2,4.11724e+06
hazelnut_ldb,excepted_endpoints,2190
hazelnut_ldb,exceptions,61
hazelnut_ldb,hold_slack_ns,0.021666
hazelnut_ldb,max_delays_ns,21.801
hazelnut_ldb,period_ns,8.333
hazelnut_ldb,power_mw,65.1219
hazelnut_ldb,setup_slack_ns,0.260516
hazelnut_ldb,synth_cells,27958
hazelnut_ldb,timed_endpoints,52886
hazelnut_ldb,wire_length_um,2.87966e+06
hazelnut_ldb-1.2,bench_ppi_bytes_per_cycle_a,3.9986
hazelnut_ldb-1.2,bench_ppi_bytes_per_cycle_b,2.999
hazelnut_ldb-1.2,cell_area_um2,834192
hazelnut_ldb-1.2,core_area_um2,4.02913e+06
hazelnut_ldb-1.2,die_area_um2,4.11724e+06
hazelnut_ldb-1.2,excepted_endpoints,2194
hazelnut_ldb-1.2,exceptions,61
hazelnut_ldb-1.2,hold_slack_ns,0.021664
hazelnut_ldb-1.2,max_delays_ns,21.801
hazelnut_ldb-1.2,period_ns,8.333
hazelnut_ldb-1.2,power_mw,65.1228
hazelnut_ldb-1.2,setup_slack_ns,0.260516
hazelnut_ldb-1.2,synth_cells,27983
hazelnut_ldb-1.2,timed_endpoints,52886
hazelnut_ldb-1.2,wire_length_um,2.88028e+06
