name,figure,value
correlator,bench_updates_per_cycle,24.98
correlator,cell_area_um2,999676
correlator,core_area_um2,2.04653e+06
correlator,die_area_um2,2.08346e+06
correlator,excepted_endpoints,0
correlator,exceptions,4
correlator,hold_slack_ns,0.044184
correlator,period_ns,7.272
correlator,power_mw,57.7794
correlator,setup_slack_ns,0.051732
correlator,synth_cells,20622
correlator,timed_endpoints,42500
correlator,wire_length_um,2.356e+06
