name,figure,value
lumbyn_gfp,bench_demapper_blocks_per_kcycle,1000
lumbyn_gfp,bench_latency_ps,11992
lumbyn_gfp,bench_mapper_blocks_per_kcycle,1000
lumbyn_gfp,cell_area_um2,11685.4
lumbyn_gfp,core_area_um2,29700.6
lumbyn_gfp,die_area_um2,31240.2
lumbyn_gfp,excepted_endpoints,26670
lumbyn_gfp,exceptions,40
lumbyn_gfp,hold_slack_ns,0.01717
lumbyn_gfp,max_delays_ns,20.4927
lumbyn_gfp,period_ns,0.9412
lumbyn_gfp,power_mw,37.0107
lumbyn_gfp,setup_slack_ns,0.027306
lumbyn_gfp,synth_cells,58697
lumbyn_gfp,timed_endpoints,105208
lumbyn_gfp,wire_length_um,416715
lumbyn_gfp_eco_accept,bench_demapper_blocks_per_kcycle,1000
lumbyn_gfp_eco_accept,bench_latency_ps,11992
lumbyn_gfp_eco_accept,bench_mapper_blocks_per_kcycle,1000
lumbyn_gfp_eco_accept,cell_area_um2,11848.8
lumbyn_gfp_eco_accept,core_area_um2,31002.3
lumbyn_gfp_eco_accept,die_area_um2,32575.1
lumbyn_gfp_eco_accept,excepted_endpoints,43886
lumbyn_gfp_eco_accept,exceptions,40
lumbyn_gfp_eco_accept,hold_slack_ns,0.016002
lumbyn_gfp_eco_accept,max_delays_ns,20.4927
lumbyn_gfp_eco_accept,period_ns,0.9412
lumbyn_gfp_eco_accept,power_mw,71.38
lumbyn_gfp_eco_accept,setup_slack_ns,0.0234
lumbyn_gfp_eco_accept,synth_cells,68263
lumbyn_gfp_eco_accept,timed_endpoints,104379
lumbyn_gfp_eco_accept,wire_length_um,454130
lumbyn_gfp_lf,bench_demapper_blocks_per_kcycle,1000
lumbyn_gfp_lf,bench_latency_ps,11992
lumbyn_gfp_lf,bench_mapper_blocks_per_kcycle,1000
lumbyn_gfp_lf,cell_area_um2,11721.4
lumbyn_gfp_lf,core_area_um2,29700.6
lumbyn_gfp_lf,die_area_um2,31240.2
lumbyn_gfp_lf,excepted_endpoints,26702
lumbyn_gfp_lf,exceptions,40
lumbyn_gfp_lf,hold_slack_ns,0.017678
lumbyn_gfp_lf,max_delays_ns,20.4927
lumbyn_gfp_lf,period_ns,0.9412
lumbyn_gfp_lf,power_mw,37.3135
lumbyn_gfp_lf,setup_slack_ns,0.041296
lumbyn_gfp_lf,synth_cells,58488
lumbyn_gfp_lf,timed_endpoints,105967
lumbyn_gfp_lf,wire_length_um,418432
lumbyn_gfp_start,bench_demapper_blocks_per_kcycle,1000
lumbyn_gfp_start,bench_latency_ps,11992
lumbyn_gfp_start,bench_mapper_blocks_per_kcycle,1000
lumbyn_gfp_start,cell_area_um2,11721.4
lumbyn_gfp_start,core_area_um2,29700.6
lumbyn_gfp_start,die_area_um2,31240.2
lumbyn_gfp_start,excepted_endpoints,26702
lumbyn_gfp_start,exceptions,40
lumbyn_gfp_start,hold_slack_ns,0.018019
lumbyn_gfp_start,max_delays_ns,20.4927
lumbyn_gfp_start,period_ns,0.9412
lumbyn_gfp_start,power_mw,37.3161
lumbyn_gfp_start,setup_slack_ns,0.041296
lumbyn_gfp_start,synth_cells,58485
lumbyn_gfp_start,timed_endpoints,105967
lumbyn_gfp_start,wire_length_um,419252
