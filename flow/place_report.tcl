# Placed timing at the slow corner in functional mode, and a picture of the layout
source [file join [file dirname [info script]] common.tcl]

load_stage 5_place
estimate_parasitics -placement

set report $build_dir/reports/5_place_timing.rpt
report_tns -digits 3 > $report
report_wns -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_design_area >> $report

# The 20 worst endpoints, each with its full path
set worst [lrange [find_timing_paths -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -sort_by_slack] 0 19]
sta::set_report_path_format full
sta::redirect_file_begin $build_dir/reports/5_place_paths.rpt
foreach path $worst {
  sta::report_path_end $path
}
sta::redirect_file_end
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format end > $build_dir/reports/5_place_endpoints.rpt

report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/5_place_electrical.rpt
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks \
  > $build_dir/reports/5_place_check_setup.rpt
puts [exec cat $report]

save_image -width 800 $build_dir/5_place.png
