# Detailed routing on the global routes
source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 7_groute

if {![grt::have_routes]} {
  error "7_groute.odb holds no global routes"
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer
detailed_route \
  -output_drc $build_dir/reports/8_route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

# A route with violations left is a failed stage; its database is kept for reading
set violations 0
if {[file exists $build_dir/reports/8_route_drc.rpt]} {
  set violations [llength [regexp -all -inline {violation type} [exec cat $build_dir/reports/8_route_drc.rpt]]]
}
puts "detailed routing violations: $violations"
check_antennas -report_file $build_dir/reports/8_route_antennas.rpt
if {$violations > 0} {
  write_db $build_dir/8_route_failed.odb
  error "detailed routing ended with $violations violations, see $build_dir/reports/8_route_drc.rpt"
}

save_stage 8_route
