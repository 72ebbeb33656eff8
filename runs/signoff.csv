name,figure,value
gatehouse_crx,bench_samples_per_140_cycles,127.993
gatehouse_crx,cell_area_um2,1.03637e+06
gatehouse_crx,core_area_um2,4.22318e+06
gatehouse_crx,die_area_um2,4.48228e+06
gatehouse_crx,excepted_endpoints,20260
gatehouse_crx,exceptions,16
gatehouse_crx,hold_slack_ns,0.049123
gatehouse_crx,max_delays_ns,7.142
gatehouse_crx,multicycles,3
gatehouse_crx,period_ns,7.142
gatehouse_crx,power_mw,119.356
gatehouse_crx,setup_slack_ns,0.315164
gatehouse_crx,synth_cells,40636
gatehouse_crx,timed_endpoints,49230
gatehouse_crx,wire_length_um,2.99278e+06
