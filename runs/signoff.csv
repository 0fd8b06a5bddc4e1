name,figure,value
fescue_dfm,bench_cycles,149550
fescue_dfm,bench_pixels_per_cycle,2
fescue_dfm,cell_area_um2,2.10408e+06
fescue_dfm,core_area_um2,5.49279e+06
fescue_dfm,die_area_um2,5.61178e+06
fescue_dfm,excepted_endpoints,20407
fescue_dfm,exceptions,21
fescue_dfm,hold_slack_ns,0.06861
fescue_dfm,max_delays_ns,7.843
fescue_dfm,period_ns,7.843
fescue_dfm,power_mw,169.864
fescue_dfm,setup_slack_ns,0.473334
fescue_dfm,synth_cells,97534
fescue_dfm,timed_endpoints,124015
fescue_dfm,wire_length_um,7.53849e+06
fescue_dfm-deck,bench_cycles,149550
fescue_dfm-deck,bench_pixels_per_cycle,2
fescue_dfm-deck,cell_area_um2,2.16795e+06
fescue_dfm-deck,core_area_um2,5.49279e+06
fescue_dfm-deck,die_area_um2,5.61178e+06
fescue_dfm-deck,excepted_endpoints,20346
fescue_dfm-deck,exceptions,21
fescue_dfm-deck,hold_slack_ns,0.055726
fescue_dfm-deck,max_delays_ns,7.843
fescue_dfm-deck,period_ns,7.843
fescue_dfm-deck,power_mw,223.692
fescue_dfm-deck,setup_slack_ns,0.487318
fescue_dfm-deck,synth_cells,105641
fescue_dfm-deck,timed_endpoints,123703
fescue_dfm-deck,wire_length_um,7.48447e+06
fescue_dfm-rev2,bench_cycles,149550
fescue_dfm-rev2,bench_pixels_per_cycle,2
fescue_dfm-rev2,cell_area_um2,2.16795e+06
fescue_dfm-rev2,core_area_um2,5.49279e+06
fescue_dfm-rev2,die_area_um2,5.61178e+06
fescue_dfm-rev2,excepted_endpoints,20346
fescue_dfm-rev2,exceptions,21
fescue_dfm-rev2,hold_slack_ns,0.055726
fescue_dfm-rev2,max_delays_ns,7.843
fescue_dfm-rev2,period_ns,7.843
fescue_dfm-rev2,power_mw,223.692
fescue_dfm-rev2,setup_slack_ns,0.487318
fescue_dfm-rev2,synth_cells,105401
fescue_dfm-rev2,timed_endpoints,123703
fescue_dfm-rev2,wire_length_um,7.48491e+06
fescue_dfm-rev2-deck,bench_cycles,149550
fescue_dfm-rev2-deck,bench_pixels_per_cycle,2
fescue_dfm-rev2-deck,cell_area_um2,2.16795e+06
fescue_dfm-rev2-deck,core_area_um2,5.49279e+06
fescue_dfm-rev2-deck,die_area_um2,5.61178e+06
fescue_dfm-rev2-deck,excepted_endpoints,20346
fescue_dfm-rev2-deck,exceptions,21
fescue_dfm-rev2-deck,hold_slack_ns,0.055726
fescue_dfm-rev2-deck,max_delays_ns,7.843
fescue_dfm-rev2-deck,period_ns,7.843
fescue_dfm-rev2-deck,power_mw,223.692
fescue_dfm-rev2-deck,setup_slack_ns,0.487318
fescue_dfm-rev2-deck,synth_cells,105401
fescue_dfm-rev2-deck,timed_endpoints,123703
fescue_dfm-rev2-deck,wire_length_um,7.48491e+06
