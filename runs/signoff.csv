name,figure,value
demod_channel,bench_phase_gbps,6.4
demod_channel,cell_area_um2,287902
demod_channel,core_area_um2,1.16256e+06
demod_channel,die_area_um2,2.11674e+06
demod_channel,excepted_endpoints,820
demod_channel,exceptions,6
demod_channel,hold_slack_ns,0.060565
demod_channel,max_delays_ns,10
demod_channel,period_ns,10
demod_channel,power_mw,36.0429
demod_channel,setup_slack_ns,1.18015
demod_channel,synth_cells,14926
demod_channel,timed_endpoints,9440
demod_channel,wire_length_um,1.01266e+06
pendant_demod,bench_phase_gbps,6.4
pendant_demod,cell_area_um2,471036
pendant_demod,core_area_um2,1.3761e+07
pendant_demod,die_area_um2,1.37986e+07
pendant_demod,excepted_endpoints,1462
pendant_demod,exceptions,22
pendant_demod,hold_slack_ns,0.097438
pendant_demod,max_delays_ns,10
pendant_demod,period_ns,10
pendant_demod,power_mw,157.006
pendant_demod,setup_slack_ns,1.71141
pendant_demod,synth_cells,9823
pendant_demod,timed_endpoints,22881
pendant_demod,wire_length_um,1.93718e+06
pendant_demod_drop_flags,bench_phase_gbps,6.4
pendant_demod_drop_flags,cell_area_um2,473078
pendant_demod_drop_flags,core_area_um2,1.3761e+07
pendant_demod_drop_flags,die_area_um2,1.37986e+07
pendant_demod_drop_flags,excepted_endpoints,1520
pendant_demod_drop_flags,exceptions,24
pendant_demod_drop_flags,hold_slack_ns,0.06568
pendant_demod_drop_flags,max_delays_ns,10
pendant_demod_drop_flags,period_ns,10
pendant_demod_drop_flags,power_mw,157.183
pendant_demod_drop_flags,setup_slack_ns,1.03781
pendant_demod_drop_flags,synth_cells,9851
pendant_demod_drop_flags,timed_endpoints,22981
pendant_demod_drop_flags,wire_length_um,1.94548e+06
