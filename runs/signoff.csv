name,figure,value
capbuf,bench_aggregate_beats_per_cycle,7.969
capbuf,bench_read_latency_cycles,8
capbuf,bench_reader_beats_per_cycle,1
capbuf,cell_area_um2,17727.6
capbuf,core_area_um2,568490
capbuf,die_area_um2,572232
capbuf,excepted_endpoints,1302
capbuf,exceptions,19
capbuf,hold_slack_ns,-0.131342
capbuf,max_delays_ns,2.672
capbuf,period_ns,1.111
capbuf,power_mw,301.368
capbuf,setup_slack_ns,-0.398848
capbuf,synth_cells,77839
capbuf,timed_endpoints,115026
capbuf,wire_length_um,5.30391e+06
capbuf_bank,bench_aggregate_beats_per_cycle,7.969
capbuf_bank,bench_read_latency_cycles,8
capbuf_bank,bench_reader_beats_per_cycle,1
capbuf_bank,cell_area_um2,1718.18
capbuf_bank,core_area_um2,13739.7
capbuf_bank,die_area_um2,14541.1
capbuf_bank,excepted_endpoints,0
capbuf_bank,exceptions,6
capbuf_bank,hold_slack_ns,0.000426
capbuf_bank,period_ns,1.111
capbuf_bank,power_mw,32.1555
capbuf_bank,setup_slack_ns,0.010815
capbuf_bank,synth_cells,9268
capbuf_bank,timed_endpoints,24297
capbuf_bank,wire_length_um,163943
