name,figure,value
yarra_tcm,bench_client_gbps,206.21
yarra_tcm,bench_cycles,33220
yarra_tcm,bench_measure_end_ns,29200
yarra_tcm,bench_measure_start_ns,9200
yarra_tcm,cell_area_um2,21542.5
yarra_tcm,core_area_um2,59128.9
yarra_tcm,die_area_um2,61308.9
yarra_tcm,excepted_endpoints,502
yarra_tcm,exceptions,10
yarra_tcm,hold_slack_ns,0.007066
yarra_tcm,max_delays_ns,1
yarra_tcm,period_ns,1
yarra_tcm,power_mw,142.021
yarra_tcm,setup_slack_ns,-0.041072
yarra_tcm,synth_cells,118233
yarra_tcm,timed_endpoints,115378
yarra_tcm,wire_length_um,1.67064e+06
yarra_tcm_eco,bench_client_gbps,206.21
yarra_tcm_eco,bench_cycles,33220
yarra_tcm_eco,bench_measure_end_ns,29200
yarra_tcm_eco,bench_measure_start_ns,9200
yarra_tcm_eco,cell_area_um2,21557.8
yarra_tcm_eco,core_area_um2,59128.9
yarra_tcm_eco,die_area_um2,61308.9
yarra_tcm_eco,eco_cells,162
yarra_tcm_eco,excepted_endpoints,502
yarra_tcm_eco,exceptions,10
yarra_tcm_eco,hold_slack_ns,0.007312
yarra_tcm_eco,max_delays_ns,1
yarra_tcm_eco,period_ns,1
yarra_tcm_eco,power_mw,142.071
yarra_tcm_eco,setup_slack_ns,-0.047655
yarra_tcm_eco,synth_cells,118235
yarra_tcm_eco,timed_endpoints,115392
yarra_tcm_eco,wire_length_um,1.67376e+06
