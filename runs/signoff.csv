name,figure,value
lupus_eft,bench_rate_mevps,200.09
lupus_eft,cell_area_um2,13744.7
lupus_eft,core_area_um2,68864.3
lupus_eft,die_area_um2,71738.3
lupus_eft,excepted_endpoints,480
lupus_eft,exceptions,12
lupus_eft,hold_slack_ns,0.00525
lupus_eft,max_delays_ns,1
lupus_eft,period_ns,1
lupus_eft,power_mw,96.8227
lupus_eft,setup_slack_ns,0.080187
lupus_eft,synth_cells,81529
lupus_eft,timed_endpoints,66696
lupus_eft,wire_length_um,1.16727e+06
