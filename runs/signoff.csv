name,figure,value
rxbf_slice,bench_image_cycles,8383
rxbf_slice,cell_area_um2,1.20052e+06
rxbf_slice,core_area_um2,3.88418e+06
rxbf_slice,die_area_um2,3.91806e+06
rxbf_slice,excepted_endpoints,5934
rxbf_slice,exceptions,13
rxbf_slice,hold_slack_ns,0.090479
rxbf_slice,max_delays_ns,10
rxbf_slice,period_ns,10
rxbf_slice,power_mw,53.6809
rxbf_slice,setup_slack_ns,0.213076
rxbf_slice,synth_cells,59788
rxbf_slice,timed_endpoints,37573
rxbf_slice,wire_length_um,3.91185e+06
