name,figure,value
correlator_tile,bench_latency_cycles,11
correlator_tile,cell_area_um2,5881.79
correlator_tile,core_area_um2,9944.73
correlator_tile,die_area_um2,10427.6
correlator_tile,excepted_endpoints,0
correlator_tile,exceptions,4
correlator_tile,hold_slack_ns,0.011175
correlator_tile,period_ns,0.888
correlator_tile,power_mw,24.4737
correlator_tile,setup_slack_ns,0.022031
correlator_tile,synth_cells,31899
correlator_tile,timed_endpoints,30764
correlator_tile,wire_length_um,139798
correlator_tile.leakage,bench_latency_cycles,11
correlator_tile.leakage,cell_area_um2,5881.79
correlator_tile.leakage,core_area_um2,9944.73
correlator_tile.leakage,die_area_um2,10427.6
correlator_tile.leakage,excepted_endpoints,0
correlator_tile.leakage,exceptions,4
correlator_tile.leakage,hold_slack_ns,0.011083
correlator_tile.leakage,period_ns,0.888
correlator_tile.leakage,power_mw,24.4068
correlator_tile.leakage,setup_slack_ns,0.010092
correlator_tile.leakage,synth_cells,31899
correlator_tile.leakage,timed_endpoints,30764
correlator_tile.leakage,wire_length_um,139798
promontory,bench_latency_cycles,12
promontory,bench_ranking_cycles,1072
promontory,bench_subfield_cycles,160
promontory,cell_area_um2,11563.9
promontory,core_area_um2,128705
promontory,die_area_um2,129094
promontory,excepted_endpoints,436
promontory,exceptions,16
promontory,hold_slack_ns,0.002013
promontory,latency_spread_cycles,0
promontory,max_delays_ns,0.888
promontory,period_ns,0.888
promontory,power_mw,256.499
promontory,setup_slack_ns,0.002974
promontory,synth_cells,73352
promontory,timed_endpoints,54035
promontory,wire_length_um,790260
promontory.leakage,bench_latency_cycles,12
promontory.leakage,bench_ranking_cycles,1072
promontory.leakage,bench_subfield_cycles,160
promontory.leakage,cell_area_um2,11571.1
promontory.leakage,core_area_um2,128705
promontory.leakage,die_area_um2,129094
promontory.leakage,excepted_endpoints,436
promontory.leakage,exceptions,16
promontory.leakage,hold_slack_ns,0.003911
promontory.leakage,latency_spread_cycles,0
promontory.leakage,max_delays_ns,0.888
promontory.leakage,period_ns,0.888
promontory.leakage,power_mw,255.786
promontory.leakage,setup_slack_ns,0.005289
promontory.leakage,synth_cells,73585
promontory.leakage,timed_endpoints,53911
promontory.leakage,wire_length_um,796992
