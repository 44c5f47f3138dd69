name,figure,value
orx_cal,bench_eq_msps,500
orx_cal,cell_area_um2,10422
orx_cal,core_area_um2,36700.8
orx_cal,die_area_um2,38389.7
orx_cal,excepted_endpoints,9032
orx_cal,exceptions,29
orx_cal,hold_slack_ns,0.009252
orx_cal,max_delays_ns,14.469
orx_cal,period_ns,1
orx_cal,power_mw,135.283
orx_cal,setup_slack_ns,0.010973
orx_cal,synth_cells,77640
orx_cal,timed_endpoints,40939
orx_cal,wire_length_um,431796
