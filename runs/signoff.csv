name,figure,value
sshub,bench_downstream_payload_pct,95.2
sshub,bench_header_latency_cycles,16
sshub,bench_upstream_payload_pct,92.8
sshub,cell_area_um2,1.19335e+06
sshub,core_area_um2,3.62948e+06
sshub,die_area_um2,6.92153e+06
sshub,excepted_endpoints,1978
sshub,exceptions,24
sshub,hold_slack_ns,0.024234
sshub,max_delays_ns,32
sshub,multicycles,5
sshub,period_ns,8
sshub,power_mw,93.6641
sshub,setup_slack_ns,0.12407
sshub,synth_cells,105052
sshub,timed_endpoints,101163
sshub,wire_length_um,5.09615e+06
sshub_eco,bench_downstream_payload_pct,95.2
sshub_eco,bench_header_latency_cycles,16
sshub_eco,bench_upstream_payload_pct,92.8
sshub_eco,cell_area_um2,1.21036e+06
sshub_eco,core_area_um2,3.62948e+06
sshub_eco,die_area_um2,6.92153e+06
sshub_eco,excepted_endpoints,1982
sshub_eco,exceptions,24
sshub_eco,hold_slack_ns,0.075435
sshub_eco,max_delays_ns,32
sshub_eco,multicycles,5
sshub_eco,period_ns,8
sshub_eco,power_mw,94.2246
sshub_eco,setup_slack_ns,0.101959
sshub_eco,synth_cells,105725
sshub_eco,timed_endpoints,101656
sshub_eco,wire_length_um,5.16697e+06
