name,figure,value
toe_slice,bench_egress_x1000,2000
toe_slice,bench_ingress_x1000,2000
toe_slice,bench_random_egress_x1000,1997
toe_slice,bench_random_ingress_x1000,2000
toe_slice,bench_single_slice_x1000,1000
toe_slice,cell_area_um2,4745.31
toe_slice,core_area_um2,11413.4
toe_slice,die_area_um2,11881
toe_slice,excepted_endpoints,0
toe_slice,exceptions,4
toe_slice,hold_slack_ns,0.009658
toe_slice,period_ns,1.176
toe_slice,power_mw,37.5589
toe_slice,setup_slack_ns,-0.002522
toe_slice,synth_cells,32452
toe_slice,timed_endpoints,19400
toe_slice,wire_length_um,252587
toe_top,bench_egress_x1000,2000
toe_top,bench_ingress_x1000,2000
toe_top,bench_random_egress_x1000,1997
toe_top,bench_random_ingress_x1000,2000
toe_top,bench_single_slice_x1000,1000
toe_top,cell_area_um2,5006.07
toe_top,core_area_um2,61229.6
toe_top,die_area_um2,62328.7
toe_top,excepted_endpoints,0
toe_top,exceptions,4
toe_top,hold_slack_ns,0.004496
toe_top,period_ns,1.176
toe_top,power_mw,40.6022
toe_top,setup_slack_ns,0.041789
toe_top,synth_cells,34398
toe_top,timed_endpoints,24778
toe_top,wire_length_um,267860
