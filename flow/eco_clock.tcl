# Clock steps of the ECO on the routed database: the level loop's registers into one window of
# clock arrival, and leaf buffers of late clock pins moved towards their drivers

# Slow clock arrival of every loop register, banks apart
proc loop_arrivals {} {
  set arrivals {}
  dict for {pin group} [loop_register_groups] {
    dict set arrivals $pin [get_property [get_pins $pin] arrival_max_rise]
  }
  return $arrivals
}

proc loop_arrival_span {arrivals} {
  set times [dict values $arrivals]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Late loop registers off their leaf buffers, on a routed database
# The tree stage gives clock pins that lie away from their cluster a leaf buffer of their own
# (clock_leaf*), which clocks them about 0.1 ns after their neighbours. Where such a buffer drives
# loop registers alone and the earliest of them is later than a limit, its loads move to the
# buffer's input net, unless their clock-pin slew would then pass max_slew. As in
# move_late_pins_off_leaf_buffers (flow/talk_skew.tcl), only pins move inside the incremental
# route: the buffer and its output net are listed in ::talk_loose_buffers for delete_loose_buffers,
# and the input net in ::talk_changed_nets. Returns the number of buffers passed.
proc move_late_loop_leaves {arrivals limit max_slew} {
  set block [ord::get_db_block]
  set leaves {}
  dict for {pin time} $arrivals {
    if {$time <= $limit} continue
    set driver [[[$block findITerm $pin] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set buffer [$driver getInst]
    if {[string match clock_leaf* [file tail [$buffer getName]]] && [string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
      dict set leaves [$buffer getName] 1
    }
  }
  set passed 0
  foreach name [dict keys $leaves] {
    set buffer [$block findInst $name]
    set below [[$buffer getFirstOutput] getNet]
    set loads [input_pins $below]
    set early 1e9
    foreach iterm $loads {
      if {![dict exists $arrivals [$iterm getName]]} {
        set early -1
        break
      }
      set early [expr {min($early, [dict get $arrivals [$iterm getName]])}]
    }
    if {$early <= $limit} continue
    set buffer_input [$buffer findITerm A]
    set above [$buffer_input getNet]
    set above_net [get_nets [$above getName]]
    set below_net [get_nets [$below getName]]
    set pins [lmap iterm $loads {get_pins [$iterm getName]}]
    foreach pin $pins {
      disconnect_pin $below_net $pin
      connect_pin $above_net $pin
    }
    disconnect_pin $above_net [get_pins [$buffer_input getName]]
    est::estimate_parasitic_net $above_net
    sta::delays_invalid
    set slew [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
    if {$slew > $max_slew} {
      connect_pin $above_net [get_pins [$buffer_input getName]]
      foreach pin $pins {
        disconnect_pin $above_net $pin
        connect_pin $below_net $pin
      }
      est::estimate_parasitic_net $above_net
      est::estimate_parasitic_net $below_net
      sta::delays_invalid
      puts [format "loop leaf buffer %s kept: %.3f ns of slew without it" $name $slew]
      continue
    }
    lappend ::talk_loose_buffers $name [$below getName]
    lappend ::talk_changed_nets [$above getName]
    incr passed
    puts [format "loop leaf buffer %s passed: %d registers, %.3f ns of slew at their clock pins" $name \
      [llength $pins] $slew]
  }
  return $passed
}

# Early loop registers into one window of clock arrival, on a routed database
# The window ends at the latest loop register, or at latest where that is given and earlier, and
# is width wide. The loop registers on each clock net whose earliest is before the window by more
# than the tolerance get a buffer ahead of them, placed at their centre, one a net and round; its
# new nets get placement estimates. A buffer that takes its registers past the window's end is sized
# again to the cell of the list that fits best. Returns the number of buffers.
proc delay_early_loop_registers {width tolerance rounds cells prefix {latest ""}} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  lassign [loop_arrival_span [loop_arrivals]] low top
  if {$latest ne "" && $latest < $top} {
    puts [format "loop window: ends at %.3f ns, the latest loop register on the extraction, not at %.3f ns" $latest $top]
    set top $latest
  }
  set start $low
  set window_low [expr {$top - $width}]
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set by_net {}
    dict for {pin time} [loop_arrivals] {
      dict lappend by_net [[[$block findITerm $pin] getNet] getName] $pin $time
    }
    set inserted {}
    dict for {net_name entries} $by_net {
      set times [dict values $entries]
      if {[tcl::mathfunc::min {*}$times] >= $window_low - $tolerance} continue
      set sum_x 0.0
      set sum_y 0.0
      set load_pins {}
      foreach pin [dict keys $entries] {
        lassign [[$block findITerm $pin] getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend load_pins [get_pins $pin]
      }
      set count [llength $load_pins]
      set location [list [expr {$sum_x / $count / $micron}] [expr {$sum_y / $count / $micron}]]
      set buffer [insert_buffer -buffer_cell [lindex $cells 0] -load_pins $load_pins -location $location \
        -buffer_name $prefix -net_name ${prefix}_net]
      lappend inserted [list $buffer [dict keys $entries]]
      incr added
    }
    if {![llength $inserted]} break
    foreach entry $inserted {
      foreach pin [get_pins -of_objects [lindex $entry 0]] {
        est::estimate_parasitic_net [get_nets -of_objects $pin]
      }
    }
    sta::delays_invalid
    # Past the window's end: each cell of the list is tried and the best fit kept
    set resized 0
    foreach entry $inserted {
      lassign $entry buffer pins
      set best ""
      foreach cell $cells {
        if {$cell ne [get_property $buffer ref_name]} {
          replace_cell $buffer $cell
          est::estimate_parasitic_net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
          sta::delays_invalid
        }
        set times [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]
        set late [tcl::mathfunc::max {*}$times]
        set early [tcl::mathfunc::min {*}$times]
        set miss [expr {max(0.0, $late - $top) + max(0.0, $window_low - $early)}]
        if {$best eq "" || $miss < [lindex $best 1]} {
          set best [list $cell $miss]
        }
        if {$late <= $top} break
      }
      if {[lindex $best 0] ne [get_property $buffer ref_name]} {
        replace_cell $buffer [lindex $best 0]
        est::estimate_parasitic_net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
        sta::delays_invalid
      }
      if {[lindex $best 0] ne [lindex $cells 0]} {
        incr resized
      }
    }
    lassign [loop_arrival_span [loop_arrivals]] low high
    puts [format "loop window round %d: %d buffers (%d sized again), loop registers %.3f to %.3f ns (window %.3f to %.3f)" \
      $round [llength $inserted] $resized $low $high $window_low $top]
  }
  return $added
}

# A leaf buffer whose pin is too far for the slew limit without it moves towards its driver
# In r22 the reader's row[49] sat 670 um from the leaf of its gate's tree that drove its own leaf
# buffer, and that buffer stood beside the register: the long wire ahead of it gave it a 0.204 ns
# input slew and the register was clocked 0.318 ns after level macro L1's read clock, which talks
# to it. Without the buffer the clock pin would see 0.184 ns of slew. The buffer is tried at points
# of the two Manhattan paths from the driver of its input net to the pin, from 30% to 70% of the
# way, outside the macros and their halos, and kept at the point that clocks the pin earliest, if that is 0.02 ns
# earlier or more, with its clock-pin slew and the buffer's input slew within max_slew. It is
# legalized with the ECO's new cells and both its nets are routed again. Returns 1 if the buffer
# moved.
proc move_leaf_buffer_towards_driver {buffer pin_name max_slew} {
  global macro_halo
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set input [$buffer findITerm A]
  set above [$input getNet]
  set below [[$buffer getFirstOutput] getNet]
  set driver [$above getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  lassign [[$block findITerm $pin_name] getAvgXY] found pin_x pin_y
  lassign [$buffer getLocation] old_x old_y
  set pin [get_pins $pin_name]
  set input_pin [get_pins [$input getName]]
  set before [get_property $pin arrival_max_rise]
  set halo [expr {round($macro_halo * $micron)}]
  set status [$buffer getPlacementStatus]
  $buffer setPlacementStatus PLACED
  set best {}
  # Points on the two Manhattan paths from the driver to the pin, across the rows first or along
  # them first, at 30% to 70% of the path's length
  set dx [expr {$pin_x - $driver_x}]
  set dy [expr {$pin_y - $driver_y}]
  set length [expr {abs($dx) + abs($dy)}]
  set points {}
  foreach fraction {0.3 0.4 0.5 0.6 0.7} {
    set step [expr {$fraction * $length}]
    foreach first {x y} {
      if {$first eq "x"} {
        set along [expr {min($step, abs($dx))}]
        set x [expr {round($driver_x + ($dx < 0 ? -$along : $along))}]
        set rest [expr {$step - $along}]
        set y [expr {round($driver_y + ($dy < 0 ? -$rest : $rest))}]
      } else {
        set along [expr {min($step, abs($dy))}]
        set y [expr {round($driver_y + ($dy < 0 ? -$along : $along))}]
        set rest [expr {$step - $along}]
        set x [expr {round($driver_x + ($dx < 0 ? -$rest : $rest))}]
      }
      lappend points [list $fraction $first $x $y]
    }
  }
  foreach point $points {
    lassign $point fraction first x y
    set inside 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
        set inside 1
        break
      }
    }
    if {$inside} {
      puts [format "leaf buffer ahead of %s: %.0f%% of the way from its driver, %s first, lies in a macro's halo" \
        $pin_name [expr {100 * $fraction}] $first]
      continue
    }
    $buffer setLocation $x $y
    est::estimate_parasitic_net [get_nets [$above getName]]
    est::estimate_parasitic_net [get_nets [$below getName]]
    sta::delays_invalid
    set after [get_property $pin arrival_max_rise]
    set slew [expr {max([get_property $pin slew_max], [get_property $input_pin slew_max])}]
    puts [format "leaf buffer ahead of %s at %.0f%% of the way from its driver, %s first: clocked %.3f ns earlier, %.3f ns of slew" \
      $pin_name [expr {100 * $fraction}] $first [expr {$before - $after}] $slew]
    if {$after <= $before - 0.02 && $slew <= $max_slew && (![llength $best] || $after < [lindex $best 0])} {
      set best [list $after $x $y]
    }
  }
  if {[llength $best]} {
    lassign $best after x y
    $buffer setLocation $x $y
    lappend ::talk_changed_nets [$above getName] [$below getName]
  } else {
    $buffer setLocation $old_x $old_y
    $buffer setPlacementStatus $status
  }
  est::estimate_parasitic_net [get_nets [$above getName]]
  est::estimate_parasitic_net [get_nets [$below getName]]
  sta::delays_invalid
  return [llength $best]
}

# Late clock pins over the limit that are still alone behind a leaf buffer of their own, after
# move_late_pins_off_leaf_buffers (flow/talk_skew.tcl) kept that buffer for the slew: the buffer
# moves towards its driver where that clocks the pin earlier. Pins on a fixed clock group stay.
# Returns the number of buffers moved.
proc move_kept_leaf_buffers {limit max_slew fixed} {
  global talk_fixed
  set talk_fixed $fixed
  set block [ord::get_db_block]
  measure_talk
  set late {}
  foreach {excess pin other} [talk_pairs_over $limit] {
    if {![on_fixed_clock $other]} {
      dict set late $other 1
    }
  }
  set moved 0
  foreach pin_name [dict keys $late] {
    set below [[$block findITerm $pin_name] getNet]
    set driver [$below getFirstOutput]
    if {$driver eq "NULL" || [llength [input_pins $below]] != 1} continue
    set buffer [$driver getInst]
    if {![string match clock_leaf* [file tail [$buffer getName]]] \
      || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} continue
    if {[move_leaf_buffer_towards_driver $buffer $pin_name $max_slew]} {
      incr moved
    } else {
      puts "leaf buffer ahead of $pin_name stays where it is"
    }
  }
  return $moved
}

# Loop registers that the window step's delay buffers took past the window, on a routed database
# The window step sizes its buffers on placement estimates of their new nets. In r26 the routes
# then clocked two S1 registers behind one such buffer 0.045 ns after every other loop register,
# which put the loop's skew at 0.164 ns in the clock report and two pairs from the parents'
# registers over 0.3 ns. The window here ends at the latest loop register that no such buffer
# drives. A buffer whose registers lie past it by more than the tolerance is sized to the cell of
# the list that fits best (sizing keeps its routes), or, where none fits, its registers move to its
# input net if that puts them inside the window, and the buffer goes (::talk_loose_buffers).
# Returns the number of buffers sized or passed.
proc trim_late_loop_delays {prefix width tolerance cells} {
  set block [ord::get_db_block]
  set top 0.0
  set behind {}
  dict for {pin time} [loop_arrivals] {
    set driver [[[$block findITerm $pin] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ${prefix}* [file tail [[$driver getInst] getName]]]} {
      dict lappend behind [[$driver getInst] getName] $pin
    } else {
      set top [expr {max($top, $time)}]
    }
  }
  set window_low [expr {$top - $width}]
  puts [format "loop trim: window %.3f to %.3f ns, %d delay buffers" $window_low $top [dict size $behind]]
  set changed 0
  dict for {name pin_names} $behind {
    set pins [lmap pin $pin_names {get_pins $pin}]
    set times [lmap pin $pins {get_property $pin arrival_max_rise}]
    set late [tcl::mathfunc::max {*}$times]
    if {$late <= $top + $tolerance} continue
    set buffer [get_cells $name]
    set original [get_property $buffer ref_name]
    set best [list $original [expr {$late - $top}]]
    foreach cell $cells {
      if {$cell eq $original} continue
      replace_cell $buffer $cell
      sta::delays_invalid
      set times [lmap pin $pins {get_property $pin arrival_max_rise}]
      set miss [expr {max(0.0, [tcl::mathfunc::max {*}$times] - $top) \
        + max(0.0, $window_low - [tcl::mathfunc::min {*}$times])}]
      if {$miss < [lindex $best 1]} {
        set best [list $cell $miss]
      }
    }
    replace_cell $buffer [lindex $best 0]
    sta::delays_invalid
    if {[lindex $best 1] <= $tolerance} {
      puts [format "loop trim: %s from %.3f ns, sized to %s" $name $late [lindex $best 0]]
      incr changed
      continue
    }

    # Registers to the buffer's input net, each then clocked at the buffer's input arrival plus its
    # own wire from the buffer's output. The moved pins get no estimate here (estimate_parasitic_net
    # stops this session with a segmentation fault in computeAverageCutResistance), so the next pass
    # reads them on their new routes.
    set db_buffer [$block findInst $name]
    set buffer_input [$db_buffer findITerm A]
    set above [$buffer_input getNet]
    set below [[$db_buffer getFirstOutput] getNet]
    set input_time [get_property [get_pins [$buffer_input getName]] arrival_max_rise]
    set output_time [get_property [get_pins [[$db_buffer getFirstOutput] getName]] arrival_max_rise]
    set times [lmap pin $pins {expr {$input_time + [get_property $pin arrival_max_rise] - $output_time}}]
    set early [tcl::mathfunc::min {*}$times]
    set passed_late [tcl::mathfunc::max {*}$times]
    if {$passed_late > $top + $tolerance || $early < $window_low - $tolerance} {
      puts [format "loop trim: %s stays at %.3f ns, passed it would give %.3f to %.3f ns" $name $late $early $passed_late]
      continue
    }
    set above_net [get_nets [$above getName]]
    set below_net [get_nets [$below getName]]
    foreach pin $pins {
      disconnect_pin $below_net $pin
      connect_pin $above_net $pin
    }
    disconnect_pin $above_net [get_pins [$buffer_input getName]]
    sta::delays_invalid
    lappend ::talk_loose_buffers $name [$below getName]
    lappend ::talk_changed_nets [$above getName]
    puts [format "loop trim: %s from %.3f ns, passed: about %.3f to %.3f ns" $name $late $early $passed_late]
    incr changed
  }
  return $changed
}
