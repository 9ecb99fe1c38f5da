name,figure,value
omegna_acq,bench_lanes,32
omegna_acq,bench_search_cycles,66954
omegna_acq,cell_area_um2,585839
omegna_acq,core_area_um2,3.41943e+06
omegna_acq,die_area,6.7081e+06
omegna_acq,die_area_um2,6.7081e+06
omegna_acq,excepted_endpoints,19820
omegna_acq,exceptions,25
omegna_acq,hold_slack_ns,0.085145
omegna_acq,max_delays_ns,30
omegna_acq,multicycles,3
omegna_acq,period_ns,10
omegna_acq,power_mw,34.4869
omegna_acq,search_cost,1.02164
omegna_acq,setup_slack_ns,0.307922
omegna_acq,synth_cells,34528
omegna_acq,timed_endpoints,43677
omegna_acq,wire_length_um,1.61409e+06
omegna_acq-rev2,bench_lanes,32
omegna_acq-rev2,bench_search_cycles,66954
omegna_acq-rev2,cell_area_um2,572614
omegna_acq-rev2,core_area_um2,3.41943e+06
omegna_acq-rev2,die_area,6.7081e+06
omegna_acq-rev2,die_area_um2,6.7081e+06
omegna_acq-rev2,excepted_endpoints,19790
omegna_acq-rev2,exceptions,25
omegna_acq-rev2,hold_slack_ns,0.087378
omegna_acq-rev2,max_delays_ns,30
omegna_acq-rev2,multicycles,3
omegna_acq-rev2,period_ns,10
omegna_acq-rev2,power_mw,34.2635
omegna_acq-rev2,search_cost,1.02164
omegna_acq-rev2,setup_slack_ns,1.41514
omegna_acq-rev2,synth_cells,34666
omegna_acq-rev2,timed_endpoints,43661
omegna_acq-rev2,wire_length_um,1.56575e+06
