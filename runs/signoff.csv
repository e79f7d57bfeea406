name,figure,value
greenshank_eq,bench_burst_cycles,360
greenshank_eq,cell_area_um2,1.84857e+06
greenshank_eq,core_area_um2,5.35626e+06
greenshank_eq,die_area_um2,5.415e+06
greenshank_eq,excepted_endpoints,1761
greenshank_eq,exceptions,17
greenshank_eq,hold_slack_ns,0.030508
greenshank_eq,max_delays_ns,28.695
greenshank_eq,multicycles,3
greenshank_eq,period_ns,8.695
greenshank_eq,power_mw,100.23
greenshank_eq,setup_slack_ns,0.021522
greenshank_eq,synth_cells,122443
greenshank_eq,timed_endpoints,35564
greenshank_eq,wire_length_um,7.91326e+06
