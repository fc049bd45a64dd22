name,figure,value
rigaudon_lta,bench_products_per_kcycle,5000
rigaudon_lta,bench_records_per_kcycle,1000
rigaudon_lta,cell_area_um2,5408.39
rigaudon_lta,core_area_um2,13241.7
rigaudon_lta,die_area_um2,14222.4
rigaudon_lta,excepted_endpoints,8
rigaudon_lta,exceptions,5
rigaudon_lta,hold_slack_ns,0.0001
rigaudon_lta,max_delays_ns,0.5
rigaudon_lta,period_ns,0.943
rigaudon_lta,power_mw,99.8495
rigaudon_lta,setup_slack_ns,0.026859
rigaudon_lta,synth_cells,31414
rigaudon_lta,timed_endpoints,36498
rigaudon_lta,wire_length_um,195314
rigaudon_lta-eco,bench_products_per_kcycle,5000
rigaudon_lta-eco,bench_records_per_kcycle,1000
rigaudon_lta-eco,cell_area_um2,5408.47
rigaudon_lta-eco,core_area_um2,13241.7
rigaudon_lta-eco,die_area_um2,14222.4
rigaudon_lta-eco,excepted_endpoints,8
rigaudon_lta-eco,exceptions,5
rigaudon_lta-eco,hold_slack_ns,0.002746
rigaudon_lta-eco,max_delays_ns,0.5
rigaudon_lta-eco,period_ns,0.943
rigaudon_lta-eco,power_mw,99.8494
rigaudon_lta-eco,setup_slack_ns,0.029876
rigaudon_lta-eco,synth_cells,31414
rigaudon_lta-eco,timed_endpoints,36498
rigaudon_lta-eco,wire_length_um,195452
rigaudon_lta-r12,bench_products_per_kcycle,5000
rigaudon_lta-r12,bench_records_per_kcycle,1000
rigaudon_lta-r12,cell_area_um2,5311.1
rigaudon_lta-r12,core_area_um2,13186.1
rigaudon_lta-r12,die_area_um2,14160.4
rigaudon_lta-r12,excepted_endpoints,8
rigaudon_lta-r12,exceptions,5
rigaudon_lta-r12,hold_slack_ns,0.00807
rigaudon_lta-r12,logic_power_mw,15.3384
rigaudon_lta-r12,max_delays_ns,0.5
rigaudon_lta-r12,period_ns,0.943
rigaudon_lta-r12,power_mw,98.7788
rigaudon_lta-r12,setup_slack_ns,0.031865
rigaudon_lta-r12,synth_cells,31037
rigaudon_lta-r12,timed_endpoints,36548
rigaudon_lta-r12,wire_length_um,194168
rigaudon_lta_l4,bench_products_per_kcycle,4000
rigaudon_lta_l4,bench_records_per_kcycle,1000
rigaudon_lta_l4,cell_area_um2,4904.62
rigaudon_lta_l4,core_area_um2,11571.2
rigaudon_lta_l4,die_area_um2,12498.9
rigaudon_lta_l4,excepted_endpoints,8
rigaudon_lta_l4,exceptions,5
rigaudon_lta_l4,hold_slack_ns,0.004927
rigaudon_lta_l4,max_delays_ns,0.5
rigaudon_lta_l4,period_ns,0.943
rigaudon_lta_l4,power_mw,79.6931
rigaudon_lta_l4,setup_slack_ns,0.034656
rigaudon_lta_l4,synth_cells,28817
rigaudon_lta_l4,timed_endpoints,33280
rigaudon_lta_l4,wire_length_um,179030
rigaudon_lta_l4_a0,bench_products_per_kcycle,4000
rigaudon_lta_l4_a0,bench_records_per_kcycle,1000
rigaudon_lta_l4_a0,cell_area_um2,5033.54
rigaudon_lta_l4_a0,core_area_um2,11571.2
rigaudon_lta_l4_a0,die_area_um2,12498.9
rigaudon_lta_l4_a0,excepted_endpoints,8
rigaudon_lta_l4_a0,exceptions,5
rigaudon_lta_l4_a0,hold_slack_ns,0.005535
rigaudon_lta_l4_a0,max_delays_ns,0.5
rigaudon_lta_l4_a0,period_ns,0.943
rigaudon_lta_l4_a0,power_mw,80.1954
rigaudon_lta_l4_a0,setup_slack_ns,0.037501
rigaudon_lta_l4_a0,synth_cells,28817
rigaudon_lta_l4_a0,timed_endpoints,33628
rigaudon_lta_l4_a0,wire_length_um,182637
rigaudon_lta_l4_a1,bench_products_per_kcycle,4000
rigaudon_lta_l4_a1,bench_records_per_kcycle,1000
rigaudon_lta_l4_a1,cell_area_um2,5033.54
rigaudon_lta_l4_a1,core_area_um2,11571.2
rigaudon_lta_l4_a1,die_area_um2,12498.9
rigaudon_lta_l4_a1,excepted_endpoints,8
rigaudon_lta_l4_a1,exceptions,5
rigaudon_lta_l4_a1,hold_slack_ns,0.005535
rigaudon_lta_l4_a1,max_delays_ns,0.5
rigaudon_lta_l4_a1,period_ns,0.943
rigaudon_lta_l4_a1,power_mw,80.2011
rigaudon_lta_l4_a1,setup_slack_ns,0.037501
rigaudon_lta_l4_a1,synth_cells,29099
rigaudon_lta_l4_a1,timed_endpoints,33628
rigaudon_lta_l4_a1,wire_length_um,183117
