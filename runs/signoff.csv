name,figure,value
toe_slice,bench_egress_x1000,2000
toe_slice,bench_ingress_x1000,2000
toe_slice,bench_random_egress_x1000,1997
toe_slice,bench_random_ingress_x1000,2000
toe_slice,bench_single_slice_x1000,1000
toe_slice,cell_area_um2,4704.16
toe_slice,core_area_um2,11368.1
toe_slice,die_area_um2,11834.7
toe_slice,excepted_endpoints,0
toe_slice,exceptions,4
toe_slice,hold_slack_ns,0.00749
toe_slice,period_ns,1.176
toe_slice,power_mw,37.467
toe_slice,setup_slack_ns,0.00086
toe_slice,synth_cells,32335
toe_slice,timed_endpoints,19400
toe_slice,wire_length_um,254005
toe_slice_950,bench_egress_x1000,2000
toe_slice_950,bench_ingress_x1000,2000
toe_slice_950,bench_random_egress_x1000,1997
toe_slice_950,bench_random_ingress_x1000,2000
toe_slice_950,bench_single_slice_x1000,1000
toe_slice_950,cell_area_um2,4950.41
toe_slice_950,core_area_um2,11425.9
toe_slice_950,die_area_um2,11893.7
toe_slice_950,excepted_endpoints,0
toe_slice_950,exceptions,4
toe_slice_950,hold_slack_ns,0.013159
toe_slice_950,period_ns,1.052
toe_slice_950,power_mw,41.9867
toe_slice_950,setup_slack_ns,0.012803
toe_slice_950,synth_cells,32452
toe_slice_950,timed_endpoints,19400
toe_slice_950,wire_length_um,256494
toe_top,bench_egress_x1000,2000
toe_top,bench_ingress_x1000,2000
toe_top,bench_random_egress_x1000,1997
toe_top,bench_random_ingress_x1000,2000
toe_top,bench_single_slice_x1000,1000
toe_top,cell_area_um2,5122.33
toe_top,core_area_um2,61303.5
toe_top,die_area_um2,62403.7
toe_top,excepted_endpoints,1414
toe_top,exceptions,8
toe_top,hold_slack_ns,0.008467
toe_top,max_delays_ns,6.1468
toe_top,period_ns,1.176
toe_top,power_mw,190.587
toe_top,setup_slack_ns,0.025835
toe_top,synth_cells,36018
toe_top,timed_endpoints,24491
toe_top,wire_length_um,277285
toe_top_950,bench_egress_x1000,2000
toe_top_950,bench_ingress_x1000,2000
toe_top_950,bench_random_egress_x1000,1997
toe_top_950,bench_random_ingress_x1000,2000
toe_top_950,bench_single_slice_x1000,1000
toe_top_950,cell_area_um2,5333.1
toe_top_950,core_area_um2,61292.9
toe_top_950,die_area_um2,62392.5
toe_top_950,excepted_endpoints,0
toe_top_950,exceptions,4
toe_top_950,hold_slack_ns,0.006124
toe_top_950,period_ns,1.052
toe_top_950,power_mw,213.609
toe_top_950,setup_slack_ns,0.013753
toe_top_950,synth_cells,34398
toe_top_950,timed_endpoints,24778
toe_top_950,wire_length_um,271647
