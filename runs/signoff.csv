name,figure,value
greenshank_eq,bench_burst_cycles,360
greenshank_eq,cell_area_um2,1.98906e+06
greenshank_eq,core_area_um2,5.35626e+06
greenshank_eq,die_area_um2,5.415e+06
greenshank_eq,excepted_endpoints,111
greenshank_eq,exceptions,15
greenshank_eq,hold_slack_ns,0.030052
greenshank_eq,max_delays_ns,28.695
greenshank_eq,period_ns,8.695
greenshank_eq,power_mw,102.054
greenshank_eq,setup_slack_ns,-1.49883
greenshank_eq,synth_cells,117591
greenshank_eq,timed_endpoints,41332
greenshank_eq,wire_length_um,7.75347e+06
