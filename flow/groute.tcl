# Global routing, electrical and timing repair on the global routes, antenna repair
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_layers.tcl]
source [file join [file dirname [info script]] parasitics.tcl]
source [file join [file dirname [info script]] route_repair.tcl]

set ::clock_tree_built 1
load_stage 6_cts
set_corner_rc

# Diodes beside the SRAMs' inputs and the gates that they drive (see route_repair.tcl), legalized
# before the first routes, and again after the repairs below for the cells that those add
place_macro_diodes_legalized "before global routing"
global_connect

# Keep-out over the SRAMs for the global router (see route_layers.tcl), taken away before saving
# The strip between the die edge and the core stays open: closed, it took the Metal4 that the
# pass-through wires need beside macros L2 and L4 to step to their tracks, and 270 Metal5 shorts
# stayed at the pins (r08).
macro_keepout_create
puts "Metal5 edge strips closed over the SRAMs: [close_macro_edge_strips]"

set_routing_layers -signal $min_routing_layer-$max_routing_layer
pin_access
global_route_layers

# Overflow stops the stage before detailed routing. The routes are kept either way, so that the
# congestion map can be read; a report lists one marker for each overflowing gcell.
proc check_overflow {report step} {
  global build_dir
  set overflow 0
  if {[file exists $report] && [file size $report] > 0} {
    set overflow [llength [regexp -all -inline {violation type} [exec cat $report]]]
    if {$overflow == 0} {
      error "unread congestion report $report"
    }
  }
  puts "overflowing gcells after $step: $overflow"
  if {$overflow > 0} {
    write_db $build_dir/7_groute_congested.odb
    error "global routing overflows in $overflow gcells after $step, see $report"
  }
}

set congestion_report $build_dir/reports/7_groute_congestion.rpt
file delete -force $congestion_report
global_route -congestion_report_file $congestion_report -allow_congestion -verbose
check_gcell_grid
save_image -width 800 $build_dir/7_groute.png
check_overflow $congestion_report "global routing"

# Slew, capacitance and fanout on the global routes, then the moved cells routed again
# The scan enable and test mode are freed as after the tree, so that their trees and the shift
# paths are repaired too.
estimate_parasitics -global_routing
unset_case_analysis [get_ports {scan_en test_mode}]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
# The margins cover what detailed routing adds to the global routes: in r09 the SRAM input slews
# grew by up to 0.4 ns from the global to the extracted routes.
repair_design -slew_margin 15 -cap_margin 15
set repair_report $build_dir/reports/7_groute_congestion_repair_design.rpt
global_route -start_incremental
detailed_placement -max_displacement {1000 400}
global_route -end_incremental -congestion_report_file $repair_report -allow_congestion
check_overflow $repair_report "electrical repair"

# Setup, then hold at both corners
# Setup repair on the global routes is slow, so it is bounded as after the tree.
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
repair_timing -setup -setup_margin 0.05 -repair_tns 50 -max_iterations 1000 -skip_last_gasp -verbose
repair_timing -hold -hold_margin 0.05

# Hold in shift
read_shift_constraints
estimate_parasitics -global_routing
report_worst_slack -min -digits 3
repair_timing -hold -hold_margin 0.05
read_sdc $func_sdc
unset_case_analysis [get_ports {scan_en test_mode}]

set repair_report $build_dir/reports/7_groute_congestion_repair_timing.rpt
global_route -start_incremental
place_macro_diodes "after timing repair"
detailed_placement -max_displacement {1000 400}
global_route -end_incremental -congestion_report_file $repair_report -allow_congestion
check_overflow $repair_report "timing repair"
check_placement -verbose

# Antennas: diodes next to the gates, then the touched nets are routed again
repair_antennas_freed -iterations 5 -ratio_margin 30
check_antennas -report_file $build_dir/reports/7_groute_antennas.rpt

macro_keepout_destroy
global_connect
set_routing_layers -signal $min_routing_layer-$max_routing_layer
save_stage 7_groute

# Timing with the constraints as written
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing
set report $build_dir/reports/7_groute_timing.rpt
report_tns -digits 3 > $report
report_wns -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
foreach corner {slow fast} {
  report_checks -path_delay min -corner $corner -group_path_count 5 -endpoint_path_count 1 -format end \
    >> $report
}
report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/7_groute_electrical.rpt
puts [exec cat $report]
