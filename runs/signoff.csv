name,figure,value
yildun_occ,bench_band_density_level0_pct,30.7
yildun_occ,bench_band_density_level1_pct,30
yildun_occ,bench_cycles,14626
yildun_occ,bench_cycles_per_block,9.95
yildun_occ,bench_error_beats,116
yildun_occ,bench_full_rate_rready_low_cycles,336
yildun_occ,bench_full_rate_vector_beats,336
yildun_occ,bench_label_hold_cycles,603
yildun_occ,bench_label_ready_low_cycles,4616
yildun_occ,bench_model_tile_fetches,1129
yildun_occ,bench_most_outstanding,32
yildun_occ,bench_most_tile_bursts_before_vector_burst,15
yildun_occ,bench_passthrough_cycles_checked,496
yildun_occ,bench_rready_low_cycles,562
yildun_occ,bench_tile_beats_in_label_waits,119
yildun_occ,bench_tile_bursts_inside_vector_rows,43
yildun_occ,bench_tile_fetches,1134
yildun_occ,bench_vector_beats,562
yildun_occ,cell_area_um2,13079.7
yildun_occ,core_area_um2,46588.8
yildun_occ,die_area_um2,48977.6
yildun_occ,excepted_endpoints,8
yildun_occ,exceptions,8
yildun_occ,hold_slack_ns,-0.050084
yildun_occ,max_delays_ns,2.66667
yildun_occ,period_ns,0.888889
yildun_occ,power_mw,77.2768
yildun_occ,setup_slack_ns,0.012118
yildun_occ,synth_cells,67103
yildun_occ,timed_endpoints,69636
yildun_occ,wire_length_um,650053
