name,figure,value
lar_router,bench_merge_gbps,400
lar_router,cell_area_um2,17884.7
lar_router,core_area_um2,44433.9
lar_router,die_area_um2,45404.5
lar_router,excepted_endpoints,280
lar_router,exceptions,15
lar_router,hold_slack_ns,0.007804
lar_router,max_delays_ns,8.1497
lar_router,period_ns,0.64
lar_router,power_mw,161.492
lar_router,setup_slack_ns,0.006172
lar_router,synth_cells,86126
lar_router,timed_endpoints,163809
lar_router,wire_length_um,1.05791e+06
lar_router_recovery,bench_merge_gbps,400
lar_router_recovery,cell_area_um2,17226.9
lar_router_recovery,core_area_um2,44433.9
lar_router_recovery,die_area_um2,45404.5
lar_router_recovery,excepted_endpoints,280
lar_router_recovery,exceptions,15
lar_router_recovery,hold_slack_ns,0.006944
lar_router_recovery,max_delays_ns,8.1497
lar_router_recovery,period_ns,0.64
lar_router_recovery,power_mw,160.707
lar_router_recovery,setup_slack_ns,0.006835
lar_router_recovery,synth_cells,86126
lar_router_recovery,timed_endpoints,163809
lar_router_recovery,wire_length_um,1.05186e+06
lar_router_spares,bench_merge_gbps,400
lar_router_spares,cell_area_um2,19048.7
lar_router_spares,core_area_um2,44433.9
lar_router_spares,die_area_um2,45404.5
lar_router_spares,excepted_endpoints,280
lar_router_spares,exceptions,14
lar_router_spares,hold_slack_ns,0.005963
lar_router_spares,max_delays_ns,8.1497
lar_router_spares,period_ns,0.64
lar_router_spares,power_mw,165.247
lar_router_spares,setup_slack_ns,0.012307
lar_router_spares,synth_cells,91192
lar_router_spares,timed_endpoints,196950
lar_router_spares,wire_length_um,1.1441e+06
