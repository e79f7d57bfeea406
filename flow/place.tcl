# Placement: timing-driven global placement, electrical repair, detailed placement and a slow-corner timing report
source [file join [file dirname [info script]] common.tcl]

load_stage 4_pdn

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.3

# Global placement
global_placement -timing_driven -routability_driven -density 0.62 -pad_left 1 -pad_right 1

# Electrical repair and tie cells next to their loads
# The scan enable and test mode are constants in the functional constraints, and repair_design leaves
# constant nets alone; they are freed for the repair so that their fanout trees get buffered too.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

# New cells get their supplies; every supply pin must reach the grid
global_connect
check_power_grid -net VDD -error_file $build_dir/reports/5_place_vdd.rpt
check_power_grid -net VSS -error_file $build_dir/reports/5_place_vss.rpt

save_stage 5_place

# Timing at the slow corner, functional mode
estimate_parasitics -placement
set report $build_dir/reports/5_place_timing.rpt
report_tns -digits 3 > $report
report_wns -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format end > $build_dir/reports/5_place_endpoints.rpt
set worst [lrange [find_timing_paths -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -sort_by_slack] 0 19]
sta::redirect_file_begin $build_dir/reports/5_place_paths.rpt
foreach path $worst {
  sta::report_path_end $path
}
sta::redirect_file_end
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/5_place_electrical.rpt
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $build_dir/reports/5_place_check_setup.rpt
report_design_area >> $report
puts [exec cat $report]

# Layout picture
save_image -width 1600 $build_dir/5_place.png
