name,figure,value
yildun_occ,bench_band_density_level0_pct,31.2
yildun_occ,bench_band_density_level1_pct,29.8
yildun_occ,bench_blocks,4410
yildun_occ,bench_cycles,42159
yildun_occ,bench_cycles_per_block,9.56
yildun_occ,bench_error_beats,116
yildun_occ,bench_frame_gap_cycles,8
yildun_occ,bench_frames,3
yildun_occ,bench_full_rate_rready_low_cycles,336
yildun_occ,bench_full_rate_vector_beats,336
yildun_occ,bench_label_hold_cycles,603
yildun_occ,bench_label_ready_low_cycles,4616
yildun_occ,bench_model_tile_fetches,3331
yildun_occ,bench_most_outstanding,32
yildun_occ,bench_most_tile_bursts_before_vector_burst,15
yildun_occ,bench_passthrough_cycles_checked,496
yildun_occ,bench_refine_cycles_per_block,20.25
yildun_occ,bench_refine_rate_cycles,1944
yildun_occ,bench_rready_low_cycles,1686
yildun_occ,bench_tile_beats_in_label_waits,119
yildun_occ,bench_tile_bursts_inside_vector_rows,43
yildun_occ,bench_tile_fetches,3314
yildun_occ,bench_vector_beats,1686
yildun_occ,cell_area_um2,12353.2
yildun_occ,core_area_um2,43686.8
yildun_occ,die_area_um2,46000.9
yildun_occ,die_aspect_ratio,1.6
yildun_occ,excepted_endpoints,8
yildun_occ,exceptions,8
yildun_occ,hold_slack_ns,0.003892
yildun_occ,max_delays_ns,2.66667
yildun_occ,period_ns,0.888889
yildun_occ,power_mw,78.0065
yildun_occ,setup_slack_ns,0.020006
yildun_occ,synth_cells,66901
yildun_occ,timed_endpoints,69644
yildun_occ,wire_length_um,745574
