name,figure,value
duc,bench_cycles_per_point,2.0585
duc,bench_steady_from_ns,104998
duc,bench_steady_to_ns,607204
duc,cell_area_um2,11775.2
duc,core_area_um2,85991.4
duc,die_area_um2,87931.2
duc,excepted_endpoints,1997
duc,exceptions,27
duc,hold_slack_ns,0.004795
duc,max_delays_ns,14.2414
duc,period_ns,0.8138
duc,power_mw,97.6617
duc,setup_slack_ns,0.014878
duc,synth_cells,83707
duc,timed_endpoints,83549
duc,wire_length_um,503643
duc-eco,bench_cycles_per_point,2.0585
duc-eco,bench_steady_from_ns,104998
duc-eco,bench_steady_to_ns,607204
duc-eco,cell_area_um2,11807.8
duc-eco,core_area_um2,85991.4
duc-eco,die_area_um2,87931.2
duc-eco,excepted_endpoints,2117
duc-eco,exceptions,31
duc-eco,hold_slack_ns,0.00887
duc-eco,max_delays_ns,14.2414
duc-eco,period_ns,0.8138
duc-eco,power_mw,97.6837
duc-eco,setup_slack_ns,0.014878
duc-eco,synth_cells,83714
duc-eco,timed_endpoints,83627
duc-eco,wire_length_um,502562
duc2,bench_cycles_per_point,2.0585
duc2,bench_steady_from_ns,104998
duc2,bench_steady_to_ns,607204
duc2,cell_area_um2,11925
duc2,core_area_um2,93987.8
duc2,die_area_um2,96019.2
duc2,excepted_endpoints,2117
duc2,exceptions,31
duc2,hold_slack_ns,0.006902
duc2,max_delays_ns,14.2414
duc2,period_ns,0.8138
duc2,power_mw,104.86
duc2,setup_slack_ns,0.005059
duc2,synth_cells,83880
duc2,timed_endpoints,84296
duc2,wire_length_um,581596
