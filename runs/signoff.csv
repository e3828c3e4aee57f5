name,figure,value
correlator,bench_updates_per_cycle,24.98
correlator,cell_area_um2,1.00049e+06
correlator,core_area_um2,2.04653e+06
correlator,die_area_um2,2.08346e+06
correlator,excepted_endpoints,0
correlator,exceptions,4
correlator,hold_slack_ns,0.049594
correlator,period_ns,7.272
correlator,power_mw,57.8016
correlator,setup_slack_ns,0.02226
correlator,synth_cells,20622
correlator,timed_endpoints,42500
correlator,wire_length_um,2.36177e+06
sawyer_ps,bench_updates_per_cycle,24.98
sawyer_ps,cell_area_um2,444443
sawyer_ps,core_area_um2,9.23121e+06
sawyer_ps,die_area_um2,9.3609e+06
sawyer_ps,excepted_endpoints,1578
sawyer_ps,exceptions,16
sawyer_ps,hold_slack_ns,0.037537
sawyer_ps,max_delays_ns,47.272
sawyer_ps,period_ns,7.272
sawyer_ps,power_mw,264.05
sawyer_ps,setup_slack_ns,-0.418119
sawyer_ps,synth_cells,19284
sawyer_ps,timed_endpoints,17229
sawyer_ps,wire_length_um,2.04252e+06
