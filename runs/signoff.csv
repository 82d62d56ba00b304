name,figure,value
flathead_pme,bench_after_reset_bytes_per_cycle,3.954
flathead_pme,bench_after_reset_bytes_per_cycle_from_ns,44625.5
flathead_pme,bench_after_reset_bytes_per_cycle_to_ns,56766.5
flathead_pme,bench_card_dense_bytes_per_cycle,3.963
flathead_pme,bench_card_dense_bytes_per_cycle_from_ns,72285.5
flathead_pme,bench_card_dense_bytes_per_cycle_to_ns,78341.5
flathead_pme,bench_card_dense_spans_per_cycle,0.793
flathead_pme,bench_densest_bytes_per_cycle,3.96
flathead_pme,bench_densest_bytes_per_cycle_from_ns,99438.5
flathead_pme,bench_densest_bytes_per_cycle_to_ns,105498
flathead_pme,bench_densest_spans_per_cycle,0.795
flathead_pme,bench_payload_bytes_per_cycle,3.97
flathead_pme,bench_payload_bytes_per_cycle_from_ns,98349.5
flathead_pme,bench_payload_bytes_per_cycle_to_ns,110442
flathead_pme,bench_random_flow_bytes_per_cycle,2.005
flathead_pme,bench_random_flow_bytes_per_cycle_from_ns,49662.5
flathead_pme,bench_random_flow_bytes_per_cycle_to_ns,73602.5
flathead_pme,bench_span_dense_bytes_per_cycle,3.974
flathead_pme,bench_span_dense_bytes_per_cycle_from_ns,45177.5
flathead_pme,bench_span_dense_bytes_per_cycle_to_ns,51217.5
flathead_pme,bench_span_dense_spans_per_cycle,0.397
flathead_pme,cell_area_um2,4301.52
flathead_pme,core_area_um2,127208
flathead_pme,die_area_um2,128995
flathead_pme,excepted_endpoints,10466
flathead_pme,exceptions,11
flathead_pme,hold_slack_ns,0.007617
flathead_pme,max_delays_ns,19
flathead_pme,period_ns,1
flathead_pme,power_mw,166.259
flathead_pme,setup_slack_ns,0.066658
flathead_pme,synth_cells,15143
flathead_pme,timed_endpoints,29079
flathead_pme,wire_length_um,552871
pme_lane,bench_after_reset_bytes_per_cycle,3.954
pme_lane,bench_after_reset_bytes_per_cycle_from_ns,44625.5
pme_lane,bench_after_reset_bytes_per_cycle_to_ns,56766.5
pme_lane,bench_card_dense_bytes_per_cycle,3.963
pme_lane,bench_card_dense_bytes_per_cycle_from_ns,72285.5
pme_lane,bench_card_dense_bytes_per_cycle_to_ns,78341.5
pme_lane,bench_card_dense_spans_per_cycle,0.793
pme_lane,bench_densest_bytes_per_cycle,3.96
pme_lane,bench_densest_bytes_per_cycle_from_ns,99438.5
pme_lane,bench_densest_bytes_per_cycle_to_ns,105498
pme_lane,bench_densest_spans_per_cycle,0.795
pme_lane,bench_payload_bytes_per_cycle,3.97
pme_lane,bench_payload_bytes_per_cycle_from_ns,98349.5
pme_lane,bench_payload_bytes_per_cycle_to_ns,110442
pme_lane,bench_random_flow_bytes_per_cycle,2.005
pme_lane,bench_random_flow_bytes_per_cycle_from_ns,49662.5
pme_lane,bench_random_flow_bytes_per_cycle_to_ns,73602.5
pme_lane,bench_span_dense_bytes_per_cycle,3.974
pme_lane,bench_span_dense_bytes_per_cycle_from_ns,45177.5
pme_lane,bench_span_dense_bytes_per_cycle_to_ns,51217.5
pme_lane,bench_span_dense_spans_per_cycle,0.397
pme_lane,cell_area_um2,3871.92
pme_lane,core_area_um2,13853.4
pme_lane,die_area_um2,14398.1
pme_lane,excepted_endpoints,0
pme_lane,exceptions,1
pme_lane,hold_slack_ns,0.006973
pme_lane,period_ns,1
pme_lane,power_mw,31.1134
pme_lane,setup_slack_ns,0.031486
pme_lane,synth_cells,19527
pme_lane,timed_endpoints,33750
pme_lane,wire_length_um,154053
pme_mask,bench_after_reset_bytes_per_cycle,3.954
pme_mask,bench_after_reset_bytes_per_cycle_from_ns,44625.5
pme_mask,bench_after_reset_bytes_per_cycle_to_ns,56766.5
pme_mask,bench_card_dense_bytes_per_cycle,3.963
pme_mask,bench_card_dense_bytes_per_cycle_from_ns,72285.5
pme_mask,bench_card_dense_bytes_per_cycle_to_ns,78341.5
pme_mask,bench_card_dense_spans_per_cycle,0.793
pme_mask,bench_densest_bytes_per_cycle,3.96
pme_mask,bench_densest_bytes_per_cycle_from_ns,99438.5
pme_mask,bench_densest_bytes_per_cycle_to_ns,105498
pme_mask,bench_densest_spans_per_cycle,0.795
pme_mask,bench_payload_bytes_per_cycle,3.97
pme_mask,bench_payload_bytes_per_cycle_from_ns,98349.5
pme_mask,bench_payload_bytes_per_cycle_to_ns,110442
pme_mask,bench_random_flow_bytes_per_cycle,2.005
pme_mask,bench_random_flow_bytes_per_cycle_from_ns,49662.5
pme_mask,bench_random_flow_bytes_per_cycle_to_ns,73602.5
pme_mask,bench_span_dense_bytes_per_cycle,3.974
pme_mask,bench_span_dense_bytes_per_cycle_from_ns,45177.5
pme_mask,bench_span_dense_bytes_per_cycle_to_ns,51217.5
pme_mask,bench_span_dense_spans_per_cycle,0.397
pme_mask,cell_area_um2,4637.3
pme_mask,core_area_um2,31733.6
pme_mask,die_area_um2,32539.8
pme_mask,excepted_endpoints,0
pme_mask,exceptions,1
pme_mask,hold_slack_ns,0.00991
pme_mask,period_ns,1
pme_mask,power_mw,26.6117
pme_mask,setup_slack_ns,0.01097
pme_mask,synth_cells,22068
pme_mask,timed_endpoints,39473
pme_mask,wire_length_um,308842
