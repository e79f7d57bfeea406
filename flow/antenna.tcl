# Antenna repair on the detailed routes: diodes beside the gates, then the touched nets routed again
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_layers.tcl]
source [file join [file dirname [info script]] route_retry.tcl]

set ::clock_tree_built 1
load_stage 8_route

global_route_layers
set route_arguments [list -output_drc $build_dir/reports/8_1_antenna_drc.rpt -drc_report_iter_step 5 -verbose 1]

# Up to three rounds, since a rerouted long net can break the rule again
set round 0
while {[check_antennas -report_file $build_dir/reports/8_1_antenna_round$round.rpt] && $round < 3} {
  incr round
  set kept_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      lappend kept_nets [$net getName]
    }
  }
  unset_dont_touch [get_nets $kept_nets]
  repair_antennas sg13g2_antennanp -ratio_margin 10
  set_dont_touch [get_nets $kept_nets]
  check_placement -verbose
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
  detailed_route_retrying $route_arguments $build_dir/logs/8_1_antenna_route$round.log
  global_route_layers
}
puts "antenna repair rounds: $round"

set antenna_nets [check_antennas -report_file $build_dir/reports/8_1_antenna.rpt]
set violations 0
if {$round > 0 && [file exists $build_dir/reports/8_1_antenna_drc.rpt]} {
  set violations [llength [regexp -all -inline {violation type} [exec cat $build_dir/reports/8_1_antenna_drc.rpt]]]
}
puts "antenna nets left: $antenna_nets, routing violations: $violations"
if {$antenna_nets > 0 || $violations > 0} {
  write_db $build_dir/8_1_antenna_failed.odb
  error "antenna repair left $antenna_nets nets and $violations routing violations"
}

global_connect
set_routing_layers -signal $min_routing_layer-$max_routing_layer
save_stage 8_1_antenna
