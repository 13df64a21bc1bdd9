name,figure,value
rxbf_slice,bench_image_cycles,8383
rxbf_slice,cell_area_um2,1.1638e+06
rxbf_slice,core_area_um2,3.88418e+06
rxbf_slice,die_area_um2,3.91806e+06
rxbf_slice,excepted_endpoints,4451
rxbf_slice,exceptions,10
rxbf_slice,hold_slack_ns,0.091481
rxbf_slice,max_delays_ns,10
rxbf_slice,period_ns,10
rxbf_slice,power_mw,54.2906
rxbf_slice,setup_slack_ns,0.225572
rxbf_slice,synth_cells,59788
rxbf_slice,timed_endpoints,45101
rxbf_slice,wire_length_um,4.06005e+06
rxbf_slice-lp,bench_image_cycles,8383
rxbf_slice-lp,cell_area_um2,1.10458e+06
rxbf_slice-lp,core_area_um2,3.88418e+06
rxbf_slice-lp,die_area_um2,3.91806e+06
rxbf_slice-lp,excepted_endpoints,4457
rxbf_slice-lp,exceptions,10
rxbf_slice-lp,hold_slack_ns,0.10154
rxbf_slice-lp,max_delays_ns,10
rxbf_slice-lp,period_ns,10
rxbf_slice-lp,power_mw,40.9058
rxbf_slice-lp,setup_slack_ns,0.463532
rxbf_slice-lp,synth_cells,59864
rxbf_slice-lp,timed_endpoints,45113
rxbf_slice-lp,wire_length_um,4.08524e+06
rxbf_slice-mute,bench_image_cycles,8383
rxbf_slice-mute,cell_area_um2,1.10458e+06
rxbf_slice-mute,core_area_um2,3.88418e+06
rxbf_slice-mute,die_area_um2,3.91806e+06
rxbf_slice-mute,excepted_endpoints,4463
rxbf_slice-mute,exceptions,10
rxbf_slice-mute,hold_slack_ns,0.10154
rxbf_slice-mute,max_delays_ns,10
rxbf_slice-mute,period_ns,10
rxbf_slice-mute,power_mw,40.9088
rxbf_slice-mute,setup_slack_ns,0.462204
rxbf_slice-mute,synth_cells,59999
rxbf_slice-mute,timed_endpoints,45125
rxbf_slice-mute,wire_length_um,4.09025e+06
rxbf_slice-sat,bench_image_cycles,8383
rxbf_slice-sat,cell_area_um2,1.16406e+06
rxbf_slice-sat,core_area_um2,3.88418e+06
rxbf_slice-sat,die_area_um2,3.91806e+06
rxbf_slice-sat,excepted_endpoints,4457
rxbf_slice-sat,exceptions,10
rxbf_slice-sat,hold_slack_ns,0.091489
rxbf_slice-sat,max_delays_ns,10
rxbf_slice-sat,period_ns,10
rxbf_slice-sat,power_mw,54.3129
rxbf_slice-sat,setup_slack_ns,0.225572
rxbf_slice-sat,synth_cells,59864
rxbf_slice-sat,timed_endpoints,45113
rxbf_slice-sat,wire_length_um,4.06478e+06
