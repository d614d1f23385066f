name,figure,value
llr_port,bench_port0_ack_words,0
llr_port,bench_port0_data_words,6241
llr_port,bench_port0_fc_words,8
llr_port,bench_port1_ack_words,0
llr_port,bench_port1_data_words,6241
llr_port,bench_port1_fc_words,8
llr_port,bench_port2_ack_words,0
llr_port,bench_port2_data_words,6242
llr_port,bench_port2_fc_words,7
llr_port,bench_port3_ack_words,0
llr_port,bench_port3_data_words,6241
llr_port,bench_port3_fc_words,8
llr_port,bench_port_gbps,199.7
llr_port,bench_replay_excess_ns,9.87
llr_port,cell_area_um2,8871.42
llr_port,core_area_um2,13831.2
llr_port,die_area_um2,13831.2
llr_port,excepted_endpoints,2248
llr_port,exceptions,10
llr_port,hold_slack_ns,0.00624
llr_port,max_delays_ns,10.941
llr_port,period_ns,0.941
llr_port,power_mw,29.5978
llr_port,setup_slack_ns,0.023031
llr_port,synth_cells,45080
llr_port,timed_endpoints,53502
llr_port,wire_length_um,383493
llr_tile,bench_port0_ack_words,0
llr_tile,bench_port0_data_words,6241
llr_tile,bench_port0_fc_words,8
llr_tile,bench_port1_ack_words,0
llr_tile,bench_port1_data_words,6241
llr_tile,bench_port1_fc_words,8
llr_tile,bench_port2_ack_words,0
llr_tile,bench_port2_data_words,6242
llr_tile,bench_port2_fc_words,7
llr_tile,bench_port3_ack_words,0
llr_tile,bench_port3_data_words,6241
llr_tile,bench_port3_fc_words,8
llr_tile,bench_port_gbps,199.7
llr_tile,bench_replay_excess_ns,9.87
llr_tile,cell_area_um2,5544.12
llr_tile,core_area_um2,123795
llr_tile,die_area_um2,123795
llr_tile,excepted_endpoints,387
llr_tile,exceptions,17
llr_tile,hold_slack_ns,0.010731
llr_tile,max_delays_ns,10.941
llr_tile,period_ns,0.941
llr_tile,power_mw,256.734
llr_tile,setup_slack_ns,0.013855
llr_tile,synth_cells,13814
llr_tile,timed_endpoints,29186
llr_tile,wire_length_um,1.28845e+06
