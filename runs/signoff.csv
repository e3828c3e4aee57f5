name,figure,value
correlator,bench_updates_per_cycle,24.98
correlator,cell_area_um2,1.00329e+06
correlator,core_area_um2,2.04653e+06
correlator,die_area_um2,2.08346e+06
correlator,excepted_endpoints,0
correlator,exceptions,4
correlator,hold_slack_ns,0.048563
correlator,period_ns,7.272
correlator,power_mw,58.4281
correlator,setup_slack_ns,0.017031
correlator,synth_cells,20622
correlator,timed_endpoints,42500
correlator,wire_length_um,2.36899e+06
sawyer_ps,bench_updates_per_cycle,24.98
sawyer_ps,cell_area_um2,439225
sawyer_ps,core_area_um2,9.23121e+06
sawyer_ps,die_area_um2,9.3609e+06
sawyer_ps,excepted_endpoints,1590
sawyer_ps,exceptions,16
sawyer_ps,hold_slack_ns,0.055499
sawyer_ps,max_delays_ns,47.272
sawyer_ps,period_ns,7.272
sawyer_ps,power_mw,261.278
sawyer_ps,setup_slack_ns,0.063468
sawyer_ps,synth_cells,19481
sawyer_ps,timed_endpoints,17235
sawyer_ps,wire_length_um,2.04729e+06
