name,figure,value
puppi_engine,bench_cycles_per_event,648
puppi_engine,bench_latency_cycles,702
puppi_engine,cell_area_um2,13621
puppi_engine,core_area_um2,23019.8
puppi_engine,die_area_um2,23698.2
puppi_engine,excepted_endpoints,0
puppi_engine,exceptions,2
puppi_engine,hold_slack_ns,0.005658
puppi_engine,period_ns,0.6944
puppi_engine,power_mw,270.324
puppi_engine,setup_slack_ns,0.030281
puppi_engine,synth_cells,69191
puppi_engine,timed_endpoints,89556
puppi_engine,wire_length_um,544926
puppi_engine_eco,bench_cycles_per_event,648
puppi_engine_eco,bench_latency_cycles,702
puppi_engine_eco,cell_area_um2,13621
puppi_engine_eco,core_area_um2,23019.8
puppi_engine_eco,die_area_um2,23698.2
puppi_engine_eco,excepted_endpoints,0
puppi_engine_eco,exceptions,2
puppi_engine_eco,hold_slack_ns,0.005747
puppi_engine_eco,period_ns,0.6944
puppi_engine_eco,power_mw,271.04
puppi_engine_eco,setup_slack_ns,0.02708
puppi_engine_eco,synth_cells,69191
puppi_engine_eco,timed_endpoints,89556
puppi_engine_eco,wire_length_um,544926
puppi_top,bench_cycles_per_event,648
puppi_top,bench_latency_cycles,702
puppi_top,cell_area_um2,10050.6
puppi_top,core_area_um2,176726
puppi_top,die_area_um2,178549
puppi_top,excepted_endpoints,336
puppi_top,exceptions,6
puppi_top,hold_slack_ns,0.004709
puppi_top,max_delays_ns,0.6944
puppi_top,period_ns,0.6944
puppi_top,power_mw,1662.04
puppi_top,setup_slack_ns,0.01449
puppi_top,synth_cells,32502
puppi_top,timed_endpoints,64530
puppi_top,wire_length_um,588149
puppi_top_eco,bench_cycles_per_event,648
puppi_top_eco,bench_latency_cycles,702
puppi_top_eco,cell_area_um2,10050.6
puppi_top_eco,core_area_um2,176726
puppi_top_eco,die_area_um2,178549
puppi_top_eco,excepted_endpoints,336
puppi_top_eco,exceptions,6
puppi_top_eco,hold_slack_ns,0.005119
puppi_top_eco,max_delays_ns,0.6944
puppi_top_eco,period_ns,0.6944
puppi_top_eco,power_mw,1664.26
puppi_top_eco,setup_slack_ns,0.005345
puppi_top_eco,synth_cells,32502
puppi_top_eco,timed_endpoints,64530
puppi_top_eco,wire_length_um,588149
