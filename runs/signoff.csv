name,figure,value
spw_port,bench_credit_loop_cycles,2
spw_port,cell_area_um2,296934
spw_port,core_area_um2,644333
spw_port,die_area_um2,656102
spw_port,excepted_endpoints,87
spw_port,exceptions,11
spw_port,hold_slack_ns,0.105686
spw_port,max_delays_ns,7.518
spw_port,period_ns,7.518
spw_port,power_mw,12.8755
spw_port,setup_slack_ns,0.459055
spw_port,synth_cells,8158
spw_port,timed_endpoints,12633
spw_port,wire_length_um,688218
spw_router,bench_link_cycles_per_char,10
spw_router,cell_area_um2,401632
spw_router,core_area_um2,5.0856e+06
spw_router,die_area_um2,8.88925e+06
spw_router,excepted_endpoints,162
spw_router,exceptions,19
spw_router,hold_slack_ns,0.042141
spw_router,max_delays_ns,7.518
spw_router,multicycles,0
spw_router,period_ns,7.518
spw_router,power_mw,101.443
spw_router,setup_slack_ns,0.099004
spw_router,synth_cells,15842
spw_router,timed_endpoints,16146
spw_router,wire_length_um,1.7237e+06
spw_router_rev2,bench_link_cycles_per_char,10
spw_router_rev2,cell_area_um2,391916
spw_router_rev2,core_area_um2,5.0856e+06
spw_router_rev2,die_area_um2,8.88925e+06
spw_router_rev2,excepted_endpoints,132
spw_router_rev2,exceptions,19
spw_router_rev2,hold_slack_ns,0.046328
spw_router_rev2,max_delays_ns,7.518
spw_router_rev2,multicycles,0
spw_router_rev2,period_ns,7.518
spw_router_rev2,power_mw,100.992
spw_router_rev2,setup_slack_ns,0.022898
spw_router_rev2,synth_cells,15474
spw_router_rev2,timed_endpoints,15636
spw_router_rev2,wire_length_um,1.73062e+06
