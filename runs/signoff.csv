name,figure,value
gatehouse_crx,bench_samples_per_140_cycles,127.993
gatehouse_crx,cell_area_um2,1.07838e+06
gatehouse_crx,core_area_um2,4.22318e+06
gatehouse_crx,die_area_um2,4.48228e+06
gatehouse_crx,excepted_endpoints,20380
gatehouse_crx,exceptions,14
gatehouse_crx,hold_slack_ns,0.09884
gatehouse_crx,max_delays_ns,7.142
gatehouse_crx,period_ns,7.142
gatehouse_crx,power_mw,106.406
gatehouse_crx,setup_slack_ns,0.533804
gatehouse_crx,synth_cells,40432
gatehouse_crx,timed_endpoints,49949
gatehouse_crx,wire_length_um,3.12469e+06
gatehouse_crx_mask,bench_samples_per_140_cycles,127.993
gatehouse_crx_mask,cell_area_um2,1.0147e+06
gatehouse_crx_mask,core_area_um2,4.22318e+06
gatehouse_crx_mask,die_area_um2,4.48228e+06
gatehouse_crx_mask,excepted_endpoints,20358
gatehouse_crx_mask,exceptions,14
gatehouse_crx_mask,hold_slack_ns,0.071704
gatehouse_crx_mask,max_delays_ns,7.142
gatehouse_crx_mask,period_ns,7.142
gatehouse_crx_mask,power_mw,105.605
gatehouse_crx_mask,setup_slack_ns,0.39881
gatehouse_crx_mask,synth_cells,39864
gatehouse_crx_mask,timed_endpoints,49882
gatehouse_crx_mask,wire_length_um,3.08601e+06
gatehouse_crx_metal,bench_samples_per_140_cycles,127.993
gatehouse_crx_metal,cell_area_um2,1.07593e+06
gatehouse_crx_metal,core_area_um2,4.22318e+06
gatehouse_crx_metal,die_area_um2,4.48228e+06
gatehouse_crx_metal,excepted_endpoints,20360
gatehouse_crx_metal,exceptions,14
gatehouse_crx_metal,hold_slack_ns,0.080676
gatehouse_crx_metal,max_delays_ns,7.142
gatehouse_crx_metal,period_ns,7.142
gatehouse_crx_metal,power_mw,105.761
gatehouse_crx_metal,setup_slack_ns,0.248626
gatehouse_crx_metal,synth_cells,40077
gatehouse_crx_metal,timed_endpoints,49887
gatehouse_crx_metal,wire_length_um,3.16417e+06
gatehouse_crx_spare,bench_samples_per_140_cycles,127.993
gatehouse_crx_spare,cell_area_um2,1.07593e+06
gatehouse_crx_spare,core_area_um2,4.22318e+06
gatehouse_crx_spare,die_area_um2,4.48228e+06
gatehouse_crx_spare,excepted_endpoints,20358
gatehouse_crx_spare,exceptions,14
gatehouse_crx_spare,hold_slack_ns,0.080615
gatehouse_crx_spare,max_delays_ns,7.142
gatehouse_crx_spare,period_ns,7.142
gatehouse_crx_spare,power_mw,105.752
gatehouse_crx_spare,setup_slack_ns,0.391816
gatehouse_crx_spare,synth_cells,40006
gatehouse_crx_spare,timed_endpoints,49882
gatehouse_crx_spare,wire_length_um,3.16281e+06
