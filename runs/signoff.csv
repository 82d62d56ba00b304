name,figure,value
flathead_pme,bench_after_reset_bytes_per_cycle,3.954
flathead_pme,bench_after_reset_bytes_per_cycle_from_ns,44624.5
flathead_pme,bench_after_reset_bytes_per_cycle_to_ns,56765.5
flathead_pme,bench_card_dense_bytes_per_cycle,3.963
flathead_pme,bench_card_dense_bytes_per_cycle_from_ns,72284.5
flathead_pme,bench_card_dense_bytes_per_cycle_to_ns,78340.5
flathead_pme,bench_card_dense_spans_per_cycle,0.793
flathead_pme,bench_densest_bytes_per_cycle,3.96
flathead_pme,bench_densest_bytes_per_cycle_from_ns,99437.5
flathead_pme,bench_densest_bytes_per_cycle_to_ns,105498
flathead_pme,bench_densest_spans_per_cycle,0.795
flathead_pme,bench_payload_bytes_per_cycle,3.97
flathead_pme,bench_payload_bytes_per_cycle_from_ns,98348.5
flathead_pme,bench_payload_bytes_per_cycle_to_ns,110440
flathead_pme,bench_random_flow_bytes_per_cycle,2.005
flathead_pme,bench_random_flow_bytes_per_cycle_from_ns,49660.5
flathead_pme,bench_random_flow_bytes_per_cycle_to_ns,73601.5
flathead_pme,bench_span_dense_bytes_per_cycle,3.974
flathead_pme,bench_span_dense_bytes_per_cycle_from_ns,45176.5
flathead_pme,bench_span_dense_bytes_per_cycle_to_ns,51216.5
flathead_pme,bench_span_dense_spans_per_cycle,0.397
flathead_pme,cell_area_um2,4338.51
flathead_pme,core_area_um2,127208
flathead_pme,die_area_um2,128995
flathead_pme,excepted_endpoints,10452
flathead_pme,exceptions,11
flathead_pme,hold_slack_ns,0.007403
flathead_pme,max_delays_ns,19
flathead_pme,period_ns,1
flathead_pme,power_mw,168.204
flathead_pme,setup_slack_ns,0.027111
flathead_pme,synth_cells,15097
flathead_pme,timed_endpoints,29070
flathead_pme,wire_length_um,541414
pme_lane,bench_after_reset_bytes_per_cycle,3.954
pme_lane,bench_after_reset_bytes_per_cycle_from_ns,44624.5
pme_lane,bench_after_reset_bytes_per_cycle_to_ns,56765.5
pme_lane,bench_card_dense_bytes_per_cycle,3.963
pme_lane,bench_card_dense_bytes_per_cycle_from_ns,72284.5
pme_lane,bench_card_dense_bytes_per_cycle_to_ns,78340.5
pme_lane,bench_card_dense_spans_per_cycle,0.793
pme_lane,bench_densest_bytes_per_cycle,3.96
pme_lane,bench_densest_bytes_per_cycle_from_ns,99437.5
pme_lane,bench_densest_bytes_per_cycle_to_ns,105498
pme_lane,bench_densest_spans_per_cycle,0.795
pme_lane,bench_payload_bytes_per_cycle,3.97
pme_lane,bench_payload_bytes_per_cycle_from_ns,98348.5
pme_lane,bench_payload_bytes_per_cycle_to_ns,110440
pme_lane,bench_random_flow_bytes_per_cycle,2.005
pme_lane,bench_random_flow_bytes_per_cycle_from_ns,49660.5
pme_lane,bench_random_flow_bytes_per_cycle_to_ns,73601.5
pme_lane,bench_span_dense_bytes_per_cycle,3.974
pme_lane,bench_span_dense_bytes_per_cycle_from_ns,45176.5
pme_lane,bench_span_dense_bytes_per_cycle_to_ns,51216.5
pme_lane,bench_span_dense_spans_per_cycle,0.397
pme_lane,cell_area_um2,3863.1
pme_lane,core_area_um2,13853.4
pme_lane,die_area_um2,14398.1
pme_lane,excepted_endpoints,0
pme_lane,exceptions,1
pme_lane,hold_slack_ns,0.009694
pme_lane,period_ns,1
pme_lane,power_mw,31.4168
pme_lane,setup_slack_ns,0.046543
pme_lane,synth_cells,19253
pme_lane,timed_endpoints,33310
pme_lane,wire_length_um,156818
pme_mask,bench_after_reset_bytes_per_cycle,3.954
pme_mask,bench_after_reset_bytes_per_cycle_from_ns,44624.5
pme_mask,bench_after_reset_bytes_per_cycle_to_ns,56765.5
pme_mask,bench_card_dense_bytes_per_cycle,3.963
pme_mask,bench_card_dense_bytes_per_cycle_from_ns,72284.5
pme_mask,bench_card_dense_bytes_per_cycle_to_ns,78340.5
pme_mask,bench_card_dense_spans_per_cycle,0.793
pme_mask,bench_densest_bytes_per_cycle,3.96
pme_mask,bench_densest_bytes_per_cycle_from_ns,99437.5
pme_mask,bench_densest_bytes_per_cycle_to_ns,105498
pme_mask,bench_densest_spans_per_cycle,0.795
pme_mask,bench_payload_bytes_per_cycle,3.97
pme_mask,bench_payload_bytes_per_cycle_from_ns,98348.5
pme_mask,bench_payload_bytes_per_cycle_to_ns,110440
pme_mask,bench_random_flow_bytes_per_cycle,2.005
pme_mask,bench_random_flow_bytes_per_cycle_from_ns,49660.5
pme_mask,bench_random_flow_bytes_per_cycle_to_ns,73601.5
pme_mask,bench_span_dense_bytes_per_cycle,3.974
pme_mask,bench_span_dense_bytes_per_cycle_from_ns,45176.5
pme_mask,bench_span_dense_bytes_per_cycle_to_ns,51216.5
pme_mask,bench_span_dense_spans_per_cycle,0.397
pme_mask,cell_area_um2,4637.3
pme_mask,core_area_um2,31733.6
pme_mask,die_area_um2,32539.8
pme_mask,excepted_endpoints,0
pme_mask,exceptions,1
pme_mask,hold_slack_ns,0.00991
pme_mask,period_ns,1
pme_mask,power_mw,26.6126
pme_mask,setup_slack_ns,0.01097
pme_mask,synth_cells,22068
pme_mask,timed_endpoints,39473
pme_mask,wire_length_um,308842
