name,figure,value
flathead_pme,bench_after_reset_bytes_per_cycle,3.955
flathead_pme,bench_after_reset_bytes_per_cycle_from_ns,130504
flathead_pme,bench_after_reset_bytes_per_cycle_to_ns,142640
flathead_pme,bench_payload_bytes_per_cycle,3.968
flathead_pme,bench_payload_bytes_per_cycle_from_ns,128940
flathead_pme,bench_payload_bytes_per_cycle_to_ns,141036
flathead_pme,bench_random_flow_bytes_per_cycle,2.006
flathead_pme,bench_random_flow_bytes_per_cycle_from_ns,135544
flathead_pme,bench_random_flow_bytes_per_cycle_to_ns,159470
flathead_pme,bench_span_dense_bytes_per_cycle,3.974
flathead_pme,bench_span_dense_bytes_per_cycle_from_ns,131058
flathead_pme,bench_span_dense_bytes_per_cycle_to_ns,137098
flathead_pme,bench_span_dense_spans_per_cycle,0.397
flathead_pme,cell_area_um2,4071.33
flathead_pme,core_area_um2,127208
flathead_pme,die_area_um2,128995
flathead_pme,excepted_endpoints,10452
flathead_pme,exceptions,11
flathead_pme,hold_slack_ns,0.008333
flathead_pme,max_delays_ns,19
flathead_pme,period_ns,1
flathead_pme,power_mw,165.858
flathead_pme,setup_slack_ns,0.09136
flathead_pme,synth_cells,15097
flathead_pme,timed_endpoints,29070
flathead_pme,wire_length_um,542032
flathead_pme_eco,bench_after_reset_bytes_per_cycle,3.954
flathead_pme_eco,bench_after_reset_bytes_per_cycle_from_ns,130504
flathead_pme_eco,bench_after_reset_bytes_per_cycle_to_ns,142644
flathead_pme_eco,bench_payload_bytes_per_cycle,3.97
flathead_pme_eco,bench_payload_bytes_per_cycle_from_ns,128940
flathead_pme_eco,bench_payload_bytes_per_cycle_to_ns,141032
flathead_pme_eco,bench_random_flow_bytes_per_cycle,2.005
flathead_pme_eco,bench_random_flow_bytes_per_cycle_from_ns,135538
flathead_pme_eco,bench_random_flow_bytes_per_cycle_to_ns,159474
flathead_pme_eco,bench_span_dense_bytes_per_cycle,3.974
flathead_pme_eco,bench_span_dense_bytes_per_cycle_from_ns,131058
flathead_pme_eco,bench_span_dense_bytes_per_cycle_to_ns,137098
flathead_pme_eco,bench_span_dense_spans_per_cycle,0.397
flathead_pme_eco,cell_area_um2,4071.33
flathead_pme_eco,core_area_um2,127208
flathead_pme_eco,die_area_um2,128995
flathead_pme_eco,excepted_endpoints,10452
flathead_pme_eco,exceptions,11
flathead_pme_eco,hold_slack_ns,0.008333
flathead_pme_eco,max_delays_ns,19
flathead_pme_eco,period_ns,1
flathead_pme_eco,power_mw,165.893
flathead_pme_eco,setup_slack_ns,0.09136
flathead_pme_eco,synth_cells,15097
flathead_pme_eco,timed_endpoints,29070
flathead_pme_eco,wire_length_um,542032
pme_lane,bench_after_reset_bytes_per_cycle,3.955
pme_lane,bench_after_reset_bytes_per_cycle_from_ns,130504
pme_lane,bench_after_reset_bytes_per_cycle_to_ns,142640
pme_lane,bench_payload_bytes_per_cycle,3.968
pme_lane,bench_payload_bytes_per_cycle_from_ns,128940
pme_lane,bench_payload_bytes_per_cycle_to_ns,141036
pme_lane,bench_random_flow_bytes_per_cycle,2.006
pme_lane,bench_random_flow_bytes_per_cycle_from_ns,135544
pme_lane,bench_random_flow_bytes_per_cycle_to_ns,159470
pme_lane,bench_span_dense_bytes_per_cycle,3.974
pme_lane,bench_span_dense_bytes_per_cycle_from_ns,131058
pme_lane,bench_span_dense_bytes_per_cycle_to_ns,137098
pme_lane,bench_span_dense_spans_per_cycle,0.397
pme_lane,cell_area_um2,3949.08
pme_lane,core_area_um2,13853.4
pme_lane,die_area_um2,14398.1
pme_lane,excepted_endpoints,0
pme_lane,exceptions,1
pme_lane,hold_slack_ns,0.006954
pme_lane,period_ns,1
pme_lane,power_mw,31.274
pme_lane,setup_slack_ns,0.063808
pme_lane,synth_cells,19066
pme_lane,timed_endpoints,33310
pme_lane,wire_length_um,153077
pme_lane_eco,bench_after_reset_bytes_per_cycle,3.954
pme_lane_eco,bench_after_reset_bytes_per_cycle_from_ns,130504
pme_lane_eco,bench_after_reset_bytes_per_cycle_to_ns,142644
pme_lane_eco,bench_payload_bytes_per_cycle,3.97
pme_lane_eco,bench_payload_bytes_per_cycle_from_ns,128940
pme_lane_eco,bench_payload_bytes_per_cycle_to_ns,141032
pme_lane_eco,bench_random_flow_bytes_per_cycle,2.005
pme_lane_eco,bench_random_flow_bytes_per_cycle_from_ns,135538
pme_lane_eco,bench_random_flow_bytes_per_cycle_to_ns,159474
pme_lane_eco,bench_span_dense_bytes_per_cycle,3.974
pme_lane_eco,bench_span_dense_bytes_per_cycle_from_ns,131058
pme_lane_eco,bench_span_dense_bytes_per_cycle_to_ns,137098
pme_lane_eco,bench_span_dense_spans_per_cycle,0.397
pme_lane_eco,cell_area_um2,3949.08
pme_lane_eco,core_area_um2,13853.4
pme_lane_eco,die_area_um2,14398.1
pme_lane_eco,eco_changed_pct,0
pme_lane_eco,excepted_endpoints,0
pme_lane_eco,exceptions,1
pme_lane_eco,hold_slack_ns,0.006965
pme_lane_eco,period_ns,1
pme_lane_eco,power_mw,31.2823
pme_lane_eco,setup_slack_ns,0.042506
pme_lane_eco,synth_cells,19253
pme_lane_eco,timed_endpoints,33310
pme_lane_eco,wire_length_um,154503
pme_mask,bench_after_reset_bytes_per_cycle,3.955
pme_mask,bench_after_reset_bytes_per_cycle_from_ns,130504
pme_mask,bench_after_reset_bytes_per_cycle_to_ns,142640
pme_mask,bench_payload_bytes_per_cycle,3.968
pme_mask,bench_payload_bytes_per_cycle_from_ns,128940
pme_mask,bench_payload_bytes_per_cycle_to_ns,141036
pme_mask,bench_random_flow_bytes_per_cycle,2.006
pme_mask,bench_random_flow_bytes_per_cycle_from_ns,135544
pme_mask,bench_random_flow_bytes_per_cycle_to_ns,159470
pme_mask,bench_span_dense_bytes_per_cycle,3.974
pme_mask,bench_span_dense_bytes_per_cycle_from_ns,131058
pme_mask,bench_span_dense_bytes_per_cycle_to_ns,137098
pme_mask,bench_span_dense_spans_per_cycle,0.397
pme_mask,cell_area_um2,3977.41
pme_mask,core_area_um2,31733.6
pme_mask,die_area_um2,32539.8
pme_mask,excepted_endpoints,0
pme_mask,exceptions,1
pme_mask,hold_slack_ns,0.004807
pme_mask,period_ns,1
pme_mask,power_mw,25.9675
pme_mask,setup_slack_ns,0.022961
pme_mask,synth_cells,18171
pme_mask,timed_endpoints,33800
pme_mask,wire_length_um,289881
