name,figure,value
fold_part,bench_dwell_gap_cycles,661
fold_part,bench_fold_events_per_kcycle,500
fold_part,bench_track_latency_cycles,39
fold_part,cell_area_um2,437370
fold_part,core_area_um2,1.0626e+06
fold_part,die_area_um2,1.08024e+06
fold_part,die_aspect,1.20003
fold_part,excepted_endpoints,0
fold_part,exceptions,4
fold_part,hold_slack_ns,0.101165
fold_part,period_ns,7.142
fold_part,power_mw,20.4816
fold_part,setup_slack_ns,0.043779
fold_part,synth_cells,27832
fold_part,timed_endpoints,23989
fold_part,wire_length_um,1.28108e+06
hawfinch,bench_dwell_gap_cycles,661
hawfinch,bench_fold_events_per_kcycle,500
hawfinch,bench_track_latency_cycles,39
hawfinch,cell_area_um2,570152
hawfinch,core_area_um2,6.09035e+06
hawfinch,die_area_um2,6.09035e+06
hawfinch,die_aspect,1.19996
hawfinch,excepted_endpoints,12067
hawfinch,exceptions,75
hawfinch,hold_slack_ns,0.095473
hawfinch,max_delays_ns,77.142
hawfinch,period_ns,7.142
hawfinch,power_mw,113.275
hawfinch,setup_slack_ns,0.270322
hawfinch,synth_cells,22819
hawfinch,timed_endpoints,58706
hawfinch,wire_length_um,1.98204e+06
