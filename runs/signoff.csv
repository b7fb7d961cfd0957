name,figure,value
tiber_kem,bench_decap_cycles,6529
tiber_kem,bench_feedthrough_cycles,2
tiber_kem,bench_irq_clear_cycles,0
tiber_kem,bench_irq_enable_cycles,1
tiber_kem,bench_irq_set_cycles,1
tiber_kem,bench_irq_wait_clear_cycles,1
tiber_kem,bench_irq_wait_set_cycles,1
tiber_kem,bench_lane_to_acc_cycles,7
tiber_kem,cell_area_um2,15659.9
tiber_kem,core_area_um2,75270.6
tiber_kem,decaps_per_second,172306
tiber_kem,die_area_um2,75872.7
tiber_kem,excepted_endpoints,0
tiber_kem,exceptions,2
tiber_kem,hold_slack_ns,0.008639
tiber_kem,period_ns,0.8889
tiber_kem,power_mw,154.824
tiber_kem,setup_slack_ns,0.007206
tiber_kem,synth_cells,99141
tiber_kem,timed_endpoints,63996
tiber_kem,wire_length_um,1.06795e+06
tiber_kem_1_2,bench_decap_cycles,6529
tiber_kem_1_2,bench_feedthrough_cycles,2
tiber_kem_1_2,bench_irq_clear_cycles,0
tiber_kem_1_2,bench_irq_enable_cycles,1
tiber_kem_1_2,bench_irq_set_cycles,1
tiber_kem_1_2,bench_irq_wait_clear_cycles,1
tiber_kem_1_2,bench_irq_wait_set_cycles,1
tiber_kem_1_2,bench_lane_to_acc_cycles,7
tiber_kem_1_2,cell_area_um2,15597.2
tiber_kem_1_2,core_area_um2,75270.6
tiber_kem_1_2,decaps_per_second,172306
tiber_kem_1_2,die_area_um2,75872.7
tiber_kem_1_2,excepted_endpoints,0
tiber_kem_1_2,exceptions,2
tiber_kem_1_2,hold_slack_ns,0.010645
tiber_kem_1_2,period_ns,0.8889
tiber_kem_1_2,power_mw,155.25
tiber_kem_1_2,setup_slack_ns,0.010087
tiber_kem_1_2,synth_cells,98247
tiber_kem_1_2,timed_endpoints,63996
tiber_kem_1_2,wire_length_um,1.05601e+06
tiber_kem_eco,bench_decap_cycles,6529
tiber_kem_eco,bench_feedthrough_cycles,2
tiber_kem_eco,bench_irq_clear_cycles,0
tiber_kem_eco,bench_irq_enable_cycles,1
tiber_kem_eco,bench_irq_set_cycles,1
tiber_kem_eco,bench_lane_to_acc_cycles,7
tiber_kem_eco,cell_area_um2,15597.2
tiber_kem_eco,core_area_um2,75270.6
tiber_kem_eco,decaps_per_second,172306
tiber_kem_eco,die_area_um2,75872.7
tiber_kem_eco,excepted_endpoints,0
tiber_kem_eco,exceptions,2
tiber_kem_eco,hold_slack_ns,0.010645
tiber_kem_eco,period_ns,0.8889
tiber_kem_eco,power_mw,155.247
tiber_kem_eco,setup_slack_ns,0.010208
tiber_kem_eco,synth_cells,97992
tiber_kem_eco,timed_endpoints,63992
tiber_kem_eco,wire_length_um,1.0556e+06
