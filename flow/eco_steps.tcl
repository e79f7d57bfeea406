# Steps that every pass of the timing ECO repeats

# Extraction of a saved database in a session of its own (extract_spef.tcl), max RC read at the
# slow corner and min RC at the fast one
proc extract {db name} {
  global build_dir project_root
  set ::env(EXTRACT_DB) $db
  set ::env(EXTRACT_SPEF) $build_dir/$name
  exec openroad -exit -no_init -no_splash -threads $::env(THREADS) \
    $project_root/flow/extract_spef.tcl > $build_dir/logs/${name}_extract.log 2>@1
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/${name}_$corner.spef
  }
}

# Slack, failing endpoints and electrical violators of the loaded database into a report, which
# begins with the lines given. Returns the figures as a dict.
proc report_eco_timing {file header} {
  set figures [dict create]
  foreach corner {slow fast} {
    dict set figures ${corner}_setup [sta::worst_slack -max -corner $corner]
    dict set figures ${corner}_hold [sta::worst_slack -min -corner $corner]
  }
  dict set figures setup_tns [sta::total_negative_slack -max -corner slow]
  dict set figures hold_tns [expr {min([sta::total_negative_slack -min -corner slow], \
    [sta::total_negative_slack -min -corner fast])}]
  dict set figures setup_failing [sta::endpoint_violation_count max]
  dict set figures hold_failing [sta::endpoint_violation_count min]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
  set electrical [sta::redirect_string_end]
  dict set figures electrical [regexp -all {\(VIOLATED\)} $electrical]

  set channel [open $file w]
  puts $channel [join $header \n]
  foreach corner {slow fast} {
    puts $channel [format "%s corner: setup %.3f ns, hold %.3f ns" $corner \
      [dict get $figures ${corner}_setup] [dict get $figures ${corner}_hold]]
  }
  puts $channel [format "tns setup %.3f ns (slow), hold %.3f ns (worse corner)" \
    [dict get $figures setup_tns] [dict get $figures hold_tns]]
  puts $channel [format "failing endpoints: %d setup, %d hold" \
    [dict get $figures setup_failing] [dict get $figures hold_failing]]
  puts $channel "electrical violators: [dict get $figures electrical]"
  puts $channel $electrical
  close $channel
  return $figures
}

# Worst setup slack at the slow corner that an earlier report gives
proc reported_setup {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {slow corner: setup (\S+) ns} $text -> setup]} {
    error "no slow corner setup slack in $file"
  }
  return $setup
}

# Master and signal connections of every cell, to find the cells that a pass resizes, adds or
# swaps pins on
proc cell_connections {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [signal_connections $inst]]
  }
  return $cells
}

proc signal_connections {inst} {
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return $connections
}

# Every placed cell held in place for the repair, inside an incremental global route
proc hold_cells_for_repair {} {
  macro_keepout_create
  global_route -start_incremental
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}

# New and resized cells legalized, and every net on them and on cells with swapped pins routed
# globally again with the nets given. The counts go into reports/8_2_eco_pass<N>_cells.rpt, which
# the pass's figures quote.
proc route_touched_cells {pass before extra_nets} {
  global build_dir
  set block [ord::get_db_block]
  # diodes for the SRAM pins and driven gates that the pass's buffers leave without one
  place_macro_diodes "ECO pass $pass"
  set touched {}
  set swapped {}
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
      }
      lappend touched $inst
      if {[dict exists $before $name]} {
        incr resized
      }
      continue
    }
    # Same nets on other pins: a pin swap of the setup repair. A cell whose nets changed otherwise
    # sits on a new cell's net or a moved clock pin's, which are routed again anyway.
    set old_connections [lindex [dict get $before $name] 1]
    set connections [signal_connections $inst]
    if {$connections ne $old_connections \
      && [lsort [dict values $connections]] eq [lsort [dict values $old_connections]]} {
      lappend swapped $inst
    }
  }
  detailed_placement -max_displacement {200 100}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  set added [expr {[llength $touched] - $resized}]
  set repaired [expr {[llength $touched] + [llength $swapped]}]
  set counts "$resized resized, $added added, [llength $swapped] with swapped pins"
  set channel [open $build_dir/reports/8_2_eco_pass${pass}_cells.rpt w]
  puts $channel "cells repaired: $repaired ($counts)"
  close $channel
  puts "ECO pass $pass: $repaired cells repaired ($counts)"

  set nets {}
  foreach inst [concat $touched $swapped] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && $net ni $nets} {
        lappend nets $net
      }
    }
  }
  foreach net_name $extra_nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "net $net_name, to be routed again, not found"
    }
    if {$net ni $nets} {
      lappend nets $net
    }
  }
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO pass $pass: [llength $nets] nets routed again"
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $build_dir/reports/8_2_eco_pass${pass}_congestion.rpt
}

# Detailed route and antenna repair of a pass, saved as 8_2_eco_pass<N>. A route left with
# violations is saved as 8_2_eco_pass<N>_failed for a routing session of its own (flow/reroute.tcl).
proc detail_route_pass {pass} {
  global build_dir min_routing_layer max_routing_layer
  set stage 8_2_eco_pass$pass
  macro_keepout_destroy
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
  set drc_report $build_dir/reports/${stage}_drc.rpt
  file delete -force $drc_report
  set route_arguments [list -output_drc $drc_report -drc_report_iter_step 5 -verbose 1]
  detailed_route_retrying $route_arguments $build_dir/logs/${stage}_route.log

  # Antennas on the nets routed again, as in the antenna stage (the first ECO of r09 routed clean
  # and left two antenna nets)
  global_route_layers
  puts "ECO pass $pass antenna repair rounds: [repair_antennas_routed ${stage}_antenna $route_arguments]"
  set_routing_layers -signal $min_routing_layer-$max_routing_layer

  set violations 0
  if {[file exists $drc_report]} {
    set violations [llength [regexp -all -inline {violation type} [exec cat $drc_report]]]
  }
  set antenna_nets [check_antennas -report_file $build_dir/reports/${stage}_antennas.rpt]
  puts "ECO pass $pass routing violations: $violations, antenna nets: $antenna_nets"

  global_connect
  if {$violations > 0 || $antenna_nets > 0} {
    write_db $build_dir/${stage}_failed.odb
    error "ECO pass $pass left $violations routing violations and $antenna_nets antenna nets"
  }
  save_stage $stage
}
