name,figure,value
greenshank_eq,bench_burst_cycles,360
greenshank_eq,cell_area_um2,1.84426e+06
greenshank_eq,core_area_um2,5.35626e+06
greenshank_eq,die_area_um2,5.415e+06
greenshank_eq,excepted_endpoints,1761
greenshank_eq,exceptions,17
greenshank_eq,hold_slack_ns,0.031112
greenshank_eq,max_delays_ns,28.695
greenshank_eq,multicycles,3
greenshank_eq,period_ns,8.695
greenshank_eq,power_mw,99.9425
greenshank_eq,setup_slack_ns,0.023159
greenshank_eq,synth_cells,122443
greenshank_eq,timed_endpoints,35564
greenshank_eq,wire_length_um,7.90309e+06
