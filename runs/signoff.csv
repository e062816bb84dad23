name,figure,value
gic,bench_line_cycles,1035
gic,cell_area_um2,1.69305e+06
gic,core_area_um2,6.2997e+06
gic,die_area_um2,1.04696e+07
gic,excepted_endpoints,8634
gic,exceptions,22
gic,hold_slack_ns,0.071365
gic,max_delays_ns,74.085
gic,multicycles,1
gic,period_ns,8.695
gic,power_mw,155.877
gic,setup_slack_ns,0.014133
gic,synth_cells,125703
gic,timed_endpoints,90272
gic,wire_length_um,7.12701e+06
