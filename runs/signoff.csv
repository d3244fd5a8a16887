name,figure,value
vashka_src,bench_cancellation_db,18.15
vashka_src,bench_cancelled_per_cycle,1
vashka_src,bench_residual_power_dbfs,-32.01
vashka_src,bench_upstream_power_dbfs,-13.86
vashka_src,cell_area_um2,9982.44
vashka_src,core_area_um2,28481.7
vashka_src,die_area_um2,30051.7
vashka_src,excepted_endpoints,32
vashka_src,exceptions,14
vashka_src,hold_slack_ns,0.007973
vashka_src,max_delays_ns,11
vashka_src,period_ns,1
vashka_src,power_mw,92.3721
vashka_src,setup_slack_ns,0.01568
vashka_src,synth_cells,70922
vashka_src,timed_endpoints,26418
vashka_src,wire_length_um,349244
