name,figure,value
ingress_port,bench_port_rate_pct,100
ingress_port,cell_area_um2,10731.7
ingress_port,core_area_um2,28690.6
ingress_port,die_area_um2,30262
ingress_port,excepted_endpoints,0
ingress_port,exceptions,4
ingress_port,hold_slack_ns,-0.011622
ingress_port,period_ns,0.976562
ingress_port,power_mw,31.9604
ingress_port,setup_slack_ns,0.007286
ingress_port,synth_cells,45636
ingress_port,timed_endpoints,79504
ingress_port,wire_length_um,542821
