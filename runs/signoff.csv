name,figure,value
qar_slice,bench_events_per_cycle,1
qar_slice,bench_legs_per_cycle,1
qar_slice,cell_area_um2,1646.84
qar_slice,core_area_um2,7446.3
qar_slice,die_area_um2,7847.54
qar_slice,excepted_endpoints,0
qar_slice,exceptions,2
qar_slice,hold_slack_ns,0.013865
qar_slice,period_ns,1.111
qar_slice,power_mw,54.4164
qar_slice,setup_slack_ns,0.02051
qar_slice,synth_cells,10594
qar_slice,timed_endpoints,7222
qar_slice,wire_length_um,90062.5
qar_slice-eco,bench_events_per_cycle,1
qar_slice-eco,bench_legs_per_cycle,1
qar_slice-eco,cell_area_um2,1665.4
qar_slice-eco,core_area_um2,7446.3
qar_slice-eco,die_area_um2,7847.54
qar_slice-eco,excepted_endpoints,0
qar_slice-eco,exceptions,2
qar_slice-eco,hold_slack_ns,0.002862
qar_slice-eco,period_ns,1.111
qar_slice-eco,power_mw,54.4316
qar_slice-eco,setup_slack_ns,0.015838
qar_slice-eco,synth_cells,10827
qar_slice-eco,timed_endpoints,7222
qar_slice-eco,wire_length_um,94401.5
qar_top,bench_events_per_cycle,1
qar_top,bench_legs_per_cycle,1
qar_top,cell_area_um2,4647.87
qar_top,core_area_um2,106417
qar_top,die_area_um2,106716
qar_top,excepted_endpoints,1500
qar_top,exceptions,15
qar_top,hold_slack_ns,0.002174
qar_top,max_delays_ns,1.111
qar_top,period_ns,1.111
qar_top,power_mw,444.495
qar_top,setup_slack_ns,0.004593
qar_top,synth_cells,24060
qar_top,timed_endpoints,24477
qar_top,wire_length_um,520252
qar_top-eco,bench_events_per_cycle,1
qar_top-eco,bench_legs_per_cycle,1
qar_top-eco,cell_area_um2,4647.87
qar_top-eco,core_area_um2,106417
qar_top-eco,die_area_um2,106716
qar_top-eco,excepted_endpoints,1500
qar_top-eco,exceptions,15
qar_top-eco,hold_slack_ns,0.002174
qar_top-eco,max_delays_ns,1.111
qar_top-eco,period_ns,1.111
qar_top-eco,power_mw,444.639
qar_top-eco,setup_slack_ns,0.004593
qar_top-eco,synth_cells,24060
qar_top-eco,timed_endpoints,24477
qar_top-eco,wire_length_um,520252
