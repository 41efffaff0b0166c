name,figure,value
lupus_eft,bench_rate_mevps,200.09
lupus_eft,cell_area_um2,13891.5
lupus_eft,core_area_um2,68864.3
lupus_eft,die_area_um2,71738.3
lupus_eft,excepted_endpoints,492
lupus_eft,exceptions,12
lupus_eft,hold_slack_ns,0.003736
lupus_eft,max_delays_ns,1
lupus_eft,period_ns,1
lupus_eft,power_mw,97.3361
lupus_eft,setup_slack_ns,0.081201
lupus_eft,synth_cells,82190
lupus_eft,timed_endpoints,66924
lupus_eft,wire_length_um,1.1911e+06
lupus_eft-eco,bench_rate_mevps,200.09
lupus_eft-eco,cell_area_um2,14067.2
lupus_eft-eco,core_area_um2,68864.3
lupus_eft-eco,die_area_um2,71738.3
lupus_eft-eco,excepted_endpoints,484
lupus_eft-eco,exceptions,12
lupus_eft-eco,hold_slack_ns,0.005572
lupus_eft-eco,max_delays_ns,1
lupus_eft-eco,period_ns,1
lupus_eft-eco,power_mw,97.3776
lupus_eft-eco,setup_slack_ns,0.081702
lupus_eft-eco,synth_cells,80583
lupus_eft-eco,timed_endpoints,66910
lupus_eft-eco,wire_length_um,1.17799e+06
