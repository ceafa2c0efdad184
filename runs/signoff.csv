name,figure,value
djt_tile,bench_cycles_per_crossing,3
djt_tile,bench_latency_cycles,13
djt_tile,cell_area_um2,439555
djt_tile,core_area_um2,750606
djt_tile,die_area_um2,767114
djt_tile,excepted_endpoints,0
djt_tile,exceptions,2
djt_tile,hold_slack_ns,0.045191
djt_tile,period_ns,8.316
djt_tile,power_mw,27.1687
djt_tile,setup_slack_ns,0.24824
djt_tile,synth_cells,20343
djt_tile,timed_endpoints,21052
djt_tile,wire_length_um,1.35804e+06
edinara_djt,bench_cycles_per_crossing,3
edinara_djt,bench_latency_cycles,13
edinara_djt,cell_area_um2,508926
edinara_djt,core_area_um2,9.75758e+06
edinara_djt,die_area_um2,9.89675e+06
edinara_djt,excepted_endpoints,7578
edinara_djt,exceptions,6
edinara_djt,hold_slack_ns,0.033979
edinara_djt,max_delays_ns,16
edinara_djt,period_ns,8.316
edinara_djt,power_mw,238.691
edinara_djt,setup_slack_ns,0.113393
edinara_djt,synth_cells,9908
edinara_djt,timed_endpoints,29154
edinara_djt,wire_length_um,5.56127e+06
