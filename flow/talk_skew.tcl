# Skew between registers that talk, for the tree stage and the ECO
# Each register D pin and SRAM input is traced back through logic to the clock pins that reach it.
# Skew is read on late arrivals at the slow corner (the larger of the two corners' arrivals).

# Clock gate of each clock pin, or ungated
proc clock_groups {port} {
  set block [ord::get_db_block]
  set group_of {}
  set queue [list [list [[$block findBTerm $port] getNet] ungated]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net group
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match sg13g2_slgcp_* [$master getName]]} {
        lappend queue [list [[$inst findITerm GCLK] getNet] [$inst getName]]
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] $group]
        }
      } elseif {[$master isSequential] || [$master isBlock]} {
        dict set group_of [$iterm getName] $group
      }
    }
  }
  return $group_of
}

proc source_clock_pin {iterm} {
  global talk_clock_pin
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    regexp {^([^_]+)_} [[$iterm getMTerm] getName] -> port
    return [$inst getName]/${port}_CLK
  }
  if {[info exists talk_clock_pin([$inst getName])]} {
    return $talk_clock_pin([$inst getName])
  }
  return ""
}

# Earliest and latest source clock pin that reaches a net through logic
proc talk_span {net} {
  global talk_span_of talk_arrival
  set key [$net getId]
  if {[info exists talk_span_of($key)]} {
    return $talk_span_of($key)
  }
  set talk_span_of($key) {}
  set span {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      set pin [source_clock_pin $iterm]
      if {$pin ne "" && [info exists talk_arrival($pin)]} {
        set span [talk_widen $span [list $talk_arrival($pin) $pin $talk_arrival($pin) $pin]]
      }
      continue
    }
    foreach input [[$iterm getInst] getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      if {[[$input getNet] getSigType] eq "CLOCK"} continue
      set span [talk_widen $span [talk_span [$input getNet]]]
    }
  }
  set talk_span_of($key) $span
  return $span
}

proc talk_widen {span other} {
  if {![llength $span]} {
    return $other
  }
  if {![llength $other]} {
    return $span
  }
  lassign $span low low_pin high high_pin
  lassign $other other_low other_low_pin other_high other_high_pin
  if {$other_low < $low} {
    set low $other_low
    set low_pin $other_low_pin
  }
  if {$other_high > $high} {
    set high $other_high
    set high_pin $other_high_pin
  }
  return [list $low $low_pin $high $high_pin]
}

# Every source clock pin earlier than a threshold that reaches a net through logic
proc early_sources {net threshold} {
  global talk_visited talk_arrival
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[info exists talk_visited([$inst getName])]} continue
    set talk_visited([$inst getName]) 1
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      set pin [source_clock_pin $iterm]
      if {$pin ne "" && [info exists talk_arrival($pin)] && $talk_arrival($pin) < $threshold} {
        lappend found $pin $talk_arrival($pin)
      }
      continue
    }
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      if {[[$input getNet] getSigType] eq "CLOCK"} continue
      lappend found {*}[early_sources [$input getNet] $threshold]
    }
  }
  return $found
}

# The survivor banks are clocked late on purpose (flow/cts.tcl). With talk_bank_mode "apart" a pair
# between a bank register and a register outside the banks is not judged, as at the tree stage,
# where the banks' delay is still being set. With "offset" the banks' offset over the rest of the
# level loop is measured at each reading, as the mean slow arrival of the bank registers less that
# of the other loop registers, and taken off every bank clock pin's arrival, so that such a pair is
# judged on its skew less the offset, signed, as the clock report judges it.
set talk_bank_mode apart
set talk_bank_offset ""

proc measure_talk {} {
  global talk_group talk_arrival talk_span_of talk_bank_mode talk_bank_offset loop_gates
  array unset talk_arrival
  array unset talk_span_of
  dict for {clock_pin group} $talk_group {
    set talk_arrival($clock_pin) [get_property [get_pins $clock_pin] arrival_max_rise]
  }
  set talk_bank_offset ""
  if {$talk_bank_mode ne "offset"} return
  set banks {}
  set rest {}
  dict for {clock_pin group} $talk_group {
    if {[string match *u_bank_gate* $group]} {
      lappend banks $talk_arrival($clock_pin)
      continue
    }
    foreach pattern $loop_gates {
      if {[string match $pattern $group]} {
        lappend rest $talk_arrival($clock_pin)
        break
      }
    }
  }
  if {![llength $banks] || ![llength $rest]} {
    error "talk skew: no bank or no other loop register to measure the banks' offset on"
  }
  set talk_bank_offset [expr {[tcl::mathop::+ {*}$banks] / [llength $banks] - [tcl::mathop::+ {*}$rest] / [llength $rest]}]
  dict for {clock_pin group} $talk_group {
    if {[string match *u_bank_gate* $group]} {
      set talk_arrival($clock_pin) [expr {$talk_arrival($clock_pin) - $talk_bank_offset}]
    }
  }
}

proc on_fixed_clock {pin} {
  global talk_group talk_fixed
  foreach pattern $talk_fixed {
    if {[string match $pattern [dict get $talk_group $pin]]} {
      return 1
    }
  }
  return 0
}

# A buffer of the builder's delay chains above a net that drives nothing but the next one
proc chain_link {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    if {![string match *delaybuf_* [[$driver getInst] getName]]} {
      return ""
    }
    set above [[[$driver getInst] findITerm A] getNet]
    set above_driver [$above getFirstOutput]
    if {[llength [input_pins $above]] == 1 && $above_driver ne "NULL" \
      && [string match *delaybuf_* [[$above_driver getInst] getName]]} {
      return [$above_driver getInst]
    }
    if {[llength [input_pins $net]] != 1} {
      return ""
    }
    set net $above
  }
  return ""
}

proc input_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc bypass_buffer {inst} {
  set above [get_nets [[[$inst findITerm A] getNet] getName]]
  set below_db [[$inst getFirstOutput] getNet]
  set below [get_nets [$below_db getName]]
  foreach iterm [input_pins $below_db] {
    set load [get_pins [$iterm getName]]
    disconnect_pin $below $load
    connect_pin $above $load
  }
  delete_instance [get_cells [$inst getName]]
  delete_net $below
}

# Worst setup slack of the outputs that a clock pin launches (an SRAM port's own outputs)
proc output_slack {clock_pin} {
  set worst 1e9
  regexp {^([^_]+)_} [file tail $clock_pin] -> port
  foreach iterm [[[[ord::get_db_block] findITerm $clock_pin] getInst] getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[[$iterm getInst] getMaster] isBlock] && ![string match ${port}_* [[$iterm getMTerm] getName]]} continue
    set slack [get_property [get_pins [$iterm getName]] slack_max]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# Clock pins, their groups and the inputs that capture on them, kept in globals for the procedures
# above: talk_group (clock pin to group), talk_clock_pin (register to clock pin), talk_captures
proc talk_setup {} {
  global talk_group talk_clock_pin talk_captures
  set block [ord::get_db_block]
  set talk_group [clock_groups clk]
  array unset talk_clock_pin
  set talk_captures {}
  dict for {clock_pin group} $talk_group {
    set inst [[$block findITerm $clock_pin] getInst]
    if {[[$inst getMaster] isBlock]} {
      regexp {^([^_]+)_CLK$} [file tail $clock_pin] -> port
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin_name [[$iterm getMTerm] getName]
        if {[string match ${port}_* $pin_name] && $pin_name ne "${port}_CLK"} {
          lappend talk_captures [list $iterm $clock_pin]
        }
      }
    } else {
      set talk_clock_pin([$inst getName]) $clock_pin
      set data [$inst findITerm D]
      if {$data ne "NULL" && [$data getNet] ne "NULL"} {
        lappend talk_captures [list $data $clock_pin]
      }
    }
  }
}

# Pairs of clock pins that talk further apart than a limit, on the arrivals of the last
# measure_talk: a flat list of excess over the limit, early pin and late pin
proc talk_pairs_over {limit} {
  global talk_group talk_captures talk_arrival talk_visited talk_bank_mode
  set found {}
  foreach capture $talk_captures {
    lassign $capture iterm capture_pin
    set span [talk_span [$iterm getNet]]
    if {![llength $span]} continue
    lassign $span low low_pin high high_pin
    set capture_time $talk_arrival($capture_pin)
    set pairs [list [expr {$high - $capture_time - $limit}] $capture_pin $high_pin]
    if {$capture_time - $low > $limit} {
      array unset talk_visited
      foreach {pin time} [early_sources [$iterm getNet] [expr {$capture_time - $limit}]] {
        lappend pairs [expr {$capture_time - $time - $limit}] $pin $capture_pin
      }
    }
    foreach {excess pin other} $pairs {
      if {$excess <= 0} continue
      # A bank and a register outside the banks are apart by design (talk_bank_mode above)
      if {$talk_bank_mode eq "apart" && [string match *u_bank_gate* [dict get $talk_group $pin]] \
        != [string match *u_bank_gate* [dict get $talk_group $other]]} continue
      lappend found $excess $pin $other
    }
  }
  return $found
}

# Early registers get buffers ahead of them, one chain per clock net and round, while a pair that
# talks is further apart than the limit, the early pin is on no fixed clock group, and its outputs
# keep 0.2 ns of setup slack after the delay. A remainder under 0.3 of a step is left, as a whole
# buffer would overshoot. The new buffers' nets get placement estimates: with parasitics
# "placement" the whole block is estimated again after each round, otherwise (extracted
# parasitics) only the nets at the new buffers. Returns the number of buffers.
proc delay_early_registers {limit step rounds fixed parasitics prefix} {
  global talk_fixed
  set talk_fixed $fixed
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set talk_buffers 0
  for {set round 1} {$round <= $rounds + 1} {incr round} {
    measure_talk
    set buffers {}
    set early {}
    set over 0
    set on_fixed 0
    foreach {excess pin other} [talk_pairs_over $limit] {
      incr over
      if {[on_fixed_clock $pin]} {
        incr on_fixed
      } elseif {![dict exists $early $pin] || [dict get $early $pin] < $excess} {
        dict set early $pin $excess
      }
    }
    puts [format "round %d: %d talking pairs over %.2f ns, %d with the early pin on a fixed clock" \
      $round $over $limit $on_fixed]
    if {$round > $rounds} break

    set by_net {}
    dict for {pin excess} $early {
      if {$excess > 0.3 * $step && [output_slack $pin] > 0.2 + $excess} {
        dict lappend by_net [[[$block findITerm $pin] getNet] getName] $pin
      }
    }
    if {![dict size $by_net]} break
    dict for {net_name pins} $by_net {
      set excess 0.0
      set sum_x 0.0
      set sum_y 0.0
      set load_pins {}
      foreach pin $pins {
        set excess [expr {max($excess, [dict get $early $pin])}]
        lassign [[$block findITerm $pin] getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend load_pins [get_pins $pin]
      }
      set location [list [expr {$sum_x / [llength $pins] / $micron}] [expr {$sum_y / [llength $pins] / $micron}]]
      for {set count [expr {int(ceil($excess / $step - 0.3))}]} {$count > 0} {incr count -1} {
        set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $load_pins -location $location \
          -buffer_name $prefix -net_name ${prefix}_net]
        lappend buffers $buffer
        incr talk_buffers
      }
    }
    if {$parasitics eq "placement"} {
      estimate_parasitics -placement
    } else {
      foreach buffer $buffers {
        foreach pin [get_pins -of_objects $buffer] {
          est::estimate_parasitic_net [get_nets -of_objects $pin]
        }
      }
      sta::delays_invalid
    }
  }
  return $talk_buffers
}



# Late clock pins behind a leaf buffer of their own, on a routed database
# The tree stage gives a clock pin that lies away from its cluster a leaf buffer, which clocks it
# about 0.1 ns after its neighbours. In r16 and r18 one such register, lane 3's broadcast register
# level_diagonal[7], stayed 0.35 ns after lane 3's E2 registers that it feeds once routed, and
# those E2 registers could not be delayed without costing their two-cycle paths to S1 setup slack.
# Where a late end of a pair over the limit is a register or SRAM clock pin alone behind such a
# buffer, the pin moves to the buffer's input net, which keeps its fanout, and the buffer's input is
# disconnected. The input net gets a placement estimate; if the pin's slew then exceeds max_slew,
# the connections are put back. Inside the ECO's incremental global route only pins move:
# remove_buffers there stopped the stage (GRT-0703, r18). A late pin on a fixed clock group stays
# where it is. The buffers left without connections and their output nets are listed in
# ::talk_loose_buffers, for delete_loose_buffers once the incremental route has ended, and the input
# nets in ::talk_changed_nets, to be routed again. Returns the number of pins moved.
proc move_late_pins_off_leaf_buffers {limit max_slew fixed} {
  global talk_fixed
  set talk_fixed $fixed
  set block [ord::get_db_block]
  measure_talk
  set late {}
  set kept {}
  foreach {excess pin other} [talk_pairs_over $limit] {
    if {[on_fixed_clock $other]} {
      dict set kept $other 1
    } else {
      dict set late $other 1
    }
  }
  puts "[dict size $late] late clock pins over [format %.2f $limit] ns, [dict size $kept] more kept on fixed clocks"
  set moved 0
  foreach pin_name [dict keys $late] {
    set iterm [$block findITerm $pin_name]
    set below [$iterm getNet]
    set driver [$below getFirstOutput]
    if {$driver eq "NULL" || [llength [input_pins $below]] != 1} continue
    set buffer [$driver getInst]
    set master [[$buffer getMaster] getName]
    if {![string match clock_leaf* [file tail [$buffer getName]]] || ![string match sg13g2_buf_* $master]} continue
    set buffer_input [$buffer findITerm A]
    set above [$buffer_input getNet]
    set pin [get_pins $pin_name]
    set above_net [get_nets [$above getName]]
    set below_net [get_nets [$below getName]]
    set input_pin [get_pins [$buffer_input getName]]
    disconnect_pin $below_net $pin
    connect_pin $above_net $pin
    disconnect_pin $above_net $input_pin
    est::estimate_parasitic_net $above_net
    sta::delays_invalid
    set slew [get_property $pin slew_max]
    if {$slew > $max_slew} {
      connect_pin $above_net $input_pin
      disconnect_pin $above_net $pin
      connect_pin $below_net $pin
      est::estimate_parasitic_net $above_net
      est::estimate_parasitic_net $below_net
      sta::delays_invalid
      puts [format "leaf buffer ahead of %s kept: %.3f ns of slew without it" $pin_name $slew]
      continue
    }
    lappend ::talk_loose_buffers [$buffer getName] [$below getName]
    lappend ::talk_changed_nets [$above getName]
    incr moved
    puts [format "%s moved off its leaf buffer: %.3f ns of slew at its clock pin" $pin_name $slew]
  }
  return $moved
}

# The leaf buffers that move_late_pins_off_leaf_buffers left without connections, and their nets
proc delete_loose_buffers {} {
  set block [ord::get_db_block]
  foreach {buffer_name net_name} $::talk_loose_buffers {
    set buffer [$block findInst $buffer_name]
    set net [$block findNet $net_name]
    if {$buffer eq "NULL" || $net eq "NULL"} {
      error "loose leaf buffer $buffer_name or its net $net_name not found"
    }
    foreach iterm [$buffer getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne $net && ![[$iterm getNet] isSpecial]} {
        error "leaf buffer $buffer_name still drives or loads [[$iterm getNet] getName]"
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  return [expr {[llength $::talk_loose_buffers] / 2}]
}
