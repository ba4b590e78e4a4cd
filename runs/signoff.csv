name,figure,value
emu_engine,bench_pixel_cycles,129
emu_engine,bench_step_cycles,38
emu_engine,cell_area_um2,1.78885e+06
emu_engine,core_area_um2,5.17352e+06
emu_engine,die_area_um2,5.3235e+06
emu_engine,excepted_endpoints,290
emu_engine,exceptions,17
emu_engine,hold_slack_ns,0.016267
emu_engine,max_delays_ns,8.47
emu_engine,period_ns,8.47
emu_engine,power_mw,62.1681
emu_engine,setup_slack_ns,0.025963
emu_engine,synth_cells,101825
emu_engine,timed_endpoints,79815
emu_engine,wire_length_um,6.87678e+06
