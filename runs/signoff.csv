name,figure,value
correlator,bench_updates_per_cycle,24.98
correlator,cell_area_um2,990978
correlator,core_area_um2,1.76556e+06
correlator,die_area_um2,1.79988e+06
correlator,excepted_endpoints,0
correlator,exceptions,4
correlator,hold_slack_ns,0.03512
correlator,period_ns,7.272
correlator,power_mw,56.8289
correlator,setup_slack_ns,-0.508131
correlator,synth_cells,20622
correlator,wire_length_um,2.2493e+06
