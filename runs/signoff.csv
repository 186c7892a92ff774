name,figure,value
mctf_engine,bench_block_cycles,1666
mctf_engine,cell_area_um2,6528.47
mctf_engine,core_area_um2,18403.5
mctf_engine,die_area_um2,19012.3
mctf_engine,excepted_endpoints,0
mctf_engine,exceptions,4
mctf_engine,hold_slack_ns,0.003901
mctf_engine,period_ns,0.909
mctf_engine,power_mw,47.8404
mctf_engine,setup_slack_ns,0.009454
mctf_engine,synth_cells,44384
mctf_engine,timed_endpoints,27122
mctf_engine,wire_length_um,301218
mctf_top,bench_block_cycles,1889
mctf_top,bench_read_outstanding_peak,128
mctf_top,cell_area_um2,7652.09
mctf_top,core_area_um2,263891
mctf_top,die_area_um2,266187
mctf_top,excepted_endpoints,383
mctf_top,exceptions,17
mctf_top,hold_slack_ns,0.002168
mctf_top,max_delays_ns,5.909
mctf_top,period_ns,0.909
mctf_top,power_mw,393.964
mctf_top,setup_slack_ns,-0.006254
mctf_top,synth_cells,24028
mctf_top,timed_endpoints,31803
mctf_top,wire_length_um,1.50152e+06
