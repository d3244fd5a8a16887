name,figure,value
vashka_src,bench_cancellation_db,18.15
vashka_src,bench_cancelled_per_cycle,1
vashka_src,bench_residual_power_dbfs,-32.01
vashka_src,bench_upstream_power_dbfs,-13.86
vashka_src,cell_area_um2,9443.76
vashka_src,core_area_um2,28481.7
vashka_src,die_area_um2,30051.7
vashka_src,excepted_endpoints,5829
vashka_src,exceptions,15
vashka_src,hold_slack_ns,0.000419
vashka_src,max_delays_ns,11
vashka_src,period_ns,1
vashka_src,power_mw,91.602
vashka_src,setup_slack_ns,0.013676
vashka_src,synth_cells,70922
vashka_src,timed_endpoints,20621
vashka_src,wire_length_um,342166
vashka_src_eco,bench_cancellation_db,18.15
vashka_src_eco,bench_cancelled_per_cycle,1
vashka_src_eco,bench_residual_power_dbfs,-32.01
vashka_src_eco,bench_upstream_power_dbfs,-13.86
vashka_src_eco,cell_area_um2,9371.98
vashka_src_eco,core_area_um2,28481.7
vashka_src_eco,die_area_um2,30051.7
vashka_src_eco,excepted_endpoints,5831
vashka_src_eco,exceptions,15
vashka_src_eco,hold_slack_ns,0.003519
vashka_src_eco,max_delays_ns,11
vashka_src_eco,period_ns,1
vashka_src_eco,power_mw,91.3996
vashka_src_eco,setup_slack_ns,0.022486
vashka_src_eco,synth_cells,70030
vashka_src_eco,timed_endpoints,20627
vashka_src_eco,wire_length_um,344189
