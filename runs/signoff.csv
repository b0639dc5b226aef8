name,figure,value
yarra_tcm,bench_client_gbps,206.21
yarra_tcm,bench_cycles,33220
yarra_tcm,bench_measure_end_ns,29200
yarra_tcm,bench_measure_start_ns,9200
yarra_tcm,cell_area_um2,23221.6
yarra_tcm,core_area_um2,59128.9
yarra_tcm,die_area_um2,61308.9
yarra_tcm,excepted_endpoints,366
yarra_tcm,exceptions,10
yarra_tcm,hold_slack_ns,-0.041366
yarra_tcm,max_delays_ns,1
yarra_tcm,period_ns,1
yarra_tcm,power_mw,138.124
yarra_tcm,setup_slack_ns,-0.262832
yarra_tcm,synth_cells,117950
yarra_tcm,timed_endpoints,112812
yarra_tcm,wire_length_um,1.52479e+06
