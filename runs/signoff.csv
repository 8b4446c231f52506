name,figure,value
sfl_port,bench_cmds_per_cycle,0.5
sfl_port,bench_lb_beats_per_cycle,7.9883
sfl_port,bench_link_flits_per_cycle,1
sfl_port,bench_port_flits_per_cycle,1
sfl_port,cell_area_um2,5648.1
sfl_port,core_area_um2,8387.58
sfl_port,die_area_um2,8840.15
sfl_port,excepted_endpoints,1522
sfl_port,exceptions,15
sfl_port,hold_slack_ns,0.01055
sfl_port,max_delays_ns,1
sfl_port,period_ns,1
sfl_port,power_mw,7.53818
sfl_port,setup_slack_ns,0.016204
sfl_port,synth_cells,25955
sfl_port,timed_endpoints,56750
sfl_port,wire_length_um,230441
sfl_top,bench_cmds_per_cycle,0.5
sfl_top,bench_lb_beats_per_cycle,7.9427
sfl_top,bench_link_flits_per_cycle,1
sfl_top,bench_port_flits_per_cycle,1
sfl_top,cell_area_um2,14672.5
sfl_top,core_area_um2,173131
sfl_top,die_area_um2,175028
sfl_top,excepted_endpoints,956
sfl_top,exceptions,14
sfl_top,hold_slack_ns,-0.11712
sfl_top,max_delays_ns,1
sfl_top,period_ns,1
sfl_top,power_mw,191.11
sfl_top,setup_slack_ns,-0.226889
sfl_top,synth_cells,71013
sfl_top,timed_endpoints,107211
sfl_top,wire_length_um,2.02638e+06
