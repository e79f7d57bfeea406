# Detailed routing again, in a session of its own, from a stage's database that its route left with
# violations
# In r14 the antenna stage's route after a DRT-1231 retry stayed at 55 shorts between signal nets
# from its fourth iteration to its 64th. Loaded in a new session, the same routes came out of the
# router's first pass with none.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_layers.tcl]
source [file join [file dirname [info script]] route_retry.tcl]

set stage $::env(REROUTE_STAGE)
set ::clock_tree_built 1
load_stage ${stage}_failed

global_route_layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set drc_report $build_dir/reports/${stage}_reroute_drc.rpt
file delete -force $drc_report
detailed_route_retrying [list -output_drc $drc_report -drc_report_iter_step 5 -verbose 1] \
  $build_dir/logs/${stage}_reroute.log

set antenna_nets [check_antennas -report_file $build_dir/reports/${stage}_reroute_antenna.rpt]
if {![file exists $drc_report]} {
  error "no routing report $drc_report"
}
set violations [llength [regexp -all -inline {violation type} [exec cat $drc_report]]]
puts "routed again in a new session: $violations routing violations, $antenna_nets antenna nets"
# After detailed routing the antenna stage follows, so there antenna nets are left to it
set antennas_fail [expr {$antenna_nets > 0 && $stage ne "8_route"}]
if {$violations > 0 || $antennas_fail} {
  error "routing again left $violations routing violations and $antenna_nets antenna nets"
}

global_connect
save_stage $stage
