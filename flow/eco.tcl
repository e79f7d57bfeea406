# Timing ECO on the routed database, first pass: setup and hold repair on extracted parasitics, then
# only the new and resized cells are legalized and their nets routed again. Later passes repair on
# the extraction of the pass before (flow/eco_pass.tcl).
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_layers.tcl]
source [file join [file dirname [info script]] route_retry.tcl]
source [file join [file dirname [info script]] route_repair.tcl]
source [file join [file dirname [info script]] parasitics.tcl]
source [file join [file dirname [info script]] talk_skew.tcl]
source [file join [file dirname [info script]] loop_clock.tcl]
source [file join [file dirname [info script]] eco_clock.tcl]
source [file join [file dirname [info script]] loop_stages.tcl]
source [file join [file dirname [info script]] eco_steps.tcl]

set ::clock_tree_built 1
load_stage 8_1_antenna
set_corner_rc
global_route_layers

extract $build_dir/8_1_antenna.odb 8_2_eco_before
set figures [report_eco_timing $build_dir/reports/8_2_eco_before.rpt {{antenna database before the ECO, extracted}}]
puts [format "ECO before: slow setup %.3f ns, hold %.3f ns, fast hold %.3f ns" [dict get $figures slow_setup] \
  [dict get $figures slow_hold] [dict get $figures fast_hold]]

# Repair, with every existing cell held in place
set before [cell_connections]
hold_cells_for_repair

# Drivers of nets over a slew or load limit on the extracted routes are sized up, each to the
# strongest cell of its function. Sizing keeps the routes, so the extraction still holds for them.
proc strongest_variant {master} {
  if {![regexp {^(sg13g2_\w+_)(\d+)$} $master -> stem size]} {
    return ""
  }
  set best ""
  foreach cell [get_lib_cells -quiet ${stem}*] {
    if {[regexp "^${stem}(\\d+)\$" [get_name $cell] -> other] && $other > $size} {
      set best [get_name $cell]
      set size $other
    }
  }
  return $best
}

# A buffer at a macro's output pin that takes over the pin's net; legalization takes it out of the
# macro's halo
proc buffer_at_macro_pin {driver name} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
  if {!$found} {
    error "no shape for macro pin [get_full_name $driver]"
  }
  set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $driver] \
    -location [list [expr {$x / $micron}] [expr {$y / $micron}]] -buffer_name ${name}_buffer -net_name ${name}_net]
  foreach pin [get_pins -of_objects $buffer] {
    est::estimate_parasitic_net [get_nets -of_objects $pin]
  }
  return $buffer
}

# A pin within a tenth of its limit counts too: in r15 and r17 the antenna diodes and the routes
# that the ECO itself lays took the A_DIN[50] pins of both list macros from inside their limit
# before the ECO to 0.631 ns against 0.595 ns at sign-off.
set electrical_margin 0.1
set electrical_report $build_dir/reports/8_2_eco_electrical_sizing.rpt
report_check_types -max_slew -max_capacitance -max_count 500 -digits 3 > $electrical_report
set sized {}
set buffered 0
set near_limit 0
foreach line [split [read [open $electrical_report]] \n] {
  if {![regexp {^(\S+)\s+(\S+)\s+\S+\s+(\S+)\s+\((VIOLATED|MET)\)} $line -> pin_name limit slack]} continue
  if {$slack >= $electrical_margin * $limit} continue
  incr near_limit
  # the hierarchy part of a name is matched with its brackets escaped, the pin part as reported
  set separator [string last / $pin_name]
  set pin [get_pins -quiet "[string map {[ \\[ ] \\]} [string range $pin_name 0 [expr {$separator - 1}]]][string range $pin_name $separator end]"]
  if {$separator < 0} {
    set pin [get_ports -quiet $pin_name]
  }
  if {$pin eq ""} {
    error "violator $pin_name not found"
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set stronger [strongest_variant $master]
    set is_macro [[[sta::sta_to_db_inst $cell] getMaster] isBlock]
    if {$is_macro} {
      # a macro drives each of its output nets from a pin of its own
      set name [get_full_name $driver]
    }
    if {$name in $sized} continue
    set db_net [sta::sta_to_db_net [get_nets -of_objects $driver]]
    if {$is_macro} {
      # A macro cannot be sized: its output gets a buffer at the pin that takes over the long net,
      # where the pin is over its load limit. In r22 the LLR buffer macro's B_DOUT[10] and [11]
      # each drove one gate of the LLR output with 79.2 and 74.8 fF at the slow corner (limit 64).
      if {$slack < 0} {
        buffer_at_macro_pin $driver eco_load
        lappend sized $name
        incr buffered
      }
    } elseif {$stronger ne ""} {
      replace_cell $cell $stronger
      lappend sized $name
    } elseif {$slack < 0 && [string match sg13g2_* $master] && [$db_net getSigType] ne "CLOCK"} {
      # A cell with no stronger variant gets a buffer beside it that takes over the long net, and
      # the cell keeps a short one, where a pin is over its limit. Hold delay cells: in the strap
      # experiment three sg13g2_dlygate4sd3_1 (0.3 pF allowed) drove list-macro inputs round list
      # macro C1 with up to 337.5 fF at sign-off. Logic cells: in r18 the list writer's
      # sg13g2_nand3_1 _1781_, placed in the channel under C1 with both its loads north of C1,
      # drove 0.193 pF round the macro at 2.6 ns of slew (limit 2.507 ns).
      buffer_beside_driver $driver eco_load
      lappend sized $name
      incr buffered
    }
  }
}
puts "ECO: $near_limit pins over or within [expr {round($electrical_margin * 100)}]% of their slew or load limit,\
  [llength $sized] drivers sized up or buffered ($buffered buffered, having no stronger variant)"
sta::delays_invalid

# Weak drivers of long nets on failing setup paths. A cell with no stronger variant cannot be sized
# up by the repair, and the repair here does not buffer. In r11 the worst paths (lane 5's E3
# registers to the sorter's S1 registers) each had one sg13g2_nand4_1 or sg13g2_nand3_1 in lane 5
# driving the wire to the sorter with a slew of 0.9 to 1.05 ns, 0.77 to 0.91 ns of the path. A
# buffer beside such a driver takes over the long net.
set weak_drivers 0
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 5000 \
    -endpoint_path_count 1 -slack_max 0] {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set slew [get_property $pin slew_max]
    if {$slew <= 0.6} continue
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {$name in $sized || [strongest_variant $master] ne "" || ![string match sg13g2_* $master]} continue
    set db_net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {[$db_net isDoNotTouch] || [$db_net getSigType] eq "CLOCK"} continue
    buffer_beside_driver $pin eco_setup
    lappend sized $name
    incr weak_drivers
    puts "ECO: buffered $name ($master), slew [format %.3f $slew] ns"
  }
}
puts "ECO: $weak_drivers weak drivers on failing setup paths buffered"
sta::delays_invalid

# Worst setup slack of the level loop's stages at the slow corner, before and after the talk step
proc loop_stage_setup {} {
  global loop_data_pins
  set slacks {}
  foreach name {E1 E2 S1 S2 banks parents} {
    set paths [find_timing_paths -to $loop_data_pins($name) -path_delay max -corner slow \
      -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      error "no timed path ends at stage $name"
    }
    lappend slacks $name [expr {[[lindex $paths 0] slack] * 1e9}]
  }
  return $slacks
}
collect_stage_pins loop_data_pins loop_clock_pins
set stages_before [loop_stage_setup]

# Registers that talk (flow/talk_skew.tcl), on the extracted routes
# The tree stage holds the skew between registers that talk to 0.26 ns on placement estimates, but
# the routes move single branches: in r16 after the ECO, 176 capture pins were over the clock
# report's 0.3 ns, by at most 0.117 ns (a lane 3 broadcast register behind a leaf buffer against
# the E2 registers, the list writer behind its channel repeaters against the list path's hold
# registers, the reader's rows against lanes 2 and 5). The early register of each pair over
# 0.24 ns gets buffers ahead of it while its outputs keep 0.2 ns of setup slack after the delay.
# The hold repair below follows the new buffers.
# A late end behind a stray-pin leaf buffer of its own (the lane 3 broadcast register of r16 and
# r18) moves to that buffer's input net, or, where its clock-pin slew would then be too high, the
# buffer moves towards its driver (flow/eco_clock.tcl), and the early registers are then balanced
# again.
# Registers under the level loop's gates, banks included, are neither delayed nor moved, so that
# the step cannot pull the loop's stages apart. In r20 the step moved four S1 and two E1
# registers off their leaf buffers.
set ::talk_loose_buffers {}
set ::talk_changed_nets {}

# The loop's arms on the extracted routes
# The tree stage trims the arms of the loop's branch to one mean register arrival on placement
# estimates. In r21 the routes then put the histories' registers 0.155 ns after the lanes' E1
# registers that they feed, without the derate. Each gate's registers are read again here and its
# arm gets or passes links of 0.136 ns, as the tree stage measured them, towards the loop's mean.
# Balancing the stages' slacks instead (a shift per stage that brings each to a quarter of their sum)
# was tried on r21's antenna database: the worst stage went from -0.554 to -0.424 ns, but the sum
# from -1.278 to -1.420 ns, and 23,749 pairs that talk were then over 0.24 ns against 1,315.
talk_setup
set means [loop_register_means]
set loop_mean [expr {[tcl::mathop::+ {*}[dict values $means]] / [dict size $means]}]
set loop_links 0
dict for {group mean} $means {
  incr loop_links [shift_loop_arm_routed $group [expr {int(round(($loop_mean - $mean) / 0.136))}]]
}
sta::delays_invalid
set means [dict values [loop_register_means]]
puts [format "ECO: %d links of the loop's arms changed, gate means %.3f to %.3f ns" $loop_links \
  [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]

# The loop's registers into one window of clock arrival (flow/eco_clock.tcl)
# The arms bring the gates' means together, but the spread inside the gates' own trees is left:
# after r22's ECO the loop's registers spread over 0.263 ns at the slow corner in the clock report
# (the specification's limit is 0.15 ns), from the histories' early leaves (0.149 ns inside that
# gate) to the sorter's late ones (0.145 ns) and leaf buffers of single registers 0.1 ns after
# their neighbours. Leaf buffers that make loop registers late are passed where the slew allows,
# then the registers on each early clock net get buffers ahead of them until they lie in a window
# of 0.12 ns (late arrivals, so about 0.115 ns in the clock report's mean of early and late).
set loop_span_before [loop_arrival_span [loop_arrivals]]
set loop_mean [expr {[tcl::mathop::+ {*}[dict values [set arrivals [loop_arrivals]]]] / [dict size $arrivals]}]
set loop_leaves [move_late_loop_leaves $arrivals [expr {$loop_mean + 0.06}] 0.1]
# The window ends at the latest loop register as the extraction gives it before the leaf step. The
# leaf step estimates the nets that it tries again on placement, also where it puts a leaf buffer
# back, and in r25 those estimates read the latest loop register at 3.248 ns against 3.119 ns on the
# extraction; a window ending there took every other loop register about 0.13 ns later (714 buffers,
# r24 170), and on the final layout 308 capture pins then saw more than 0.3 ns, most of them S1's
# from the parents' registers, and S1's registers spread over 0.198 ns.
set loop_buffers [delay_early_loop_registers 0.12 0.005 3 {sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_4 sg13g2_buf_2} \
  eco_loop_delay [lindex $loop_span_before 1]]
set loop_span_after [loop_arrival_span [loop_arrivals]]
puts [format "ECO: loop registers from %.3f-%.3f to %.3f-%.3f ns, %d leaf buffers passed, %d buffers ahead of early registers" \
  {*}$loop_span_before {*}$loop_span_after $loop_leaves $loop_buffers]
set stages_trimmed [loop_stage_setup]

# Pairs across the banks' boundary are judged on their skew less the banks' measured offset over the
# rest of the loop (talk_bank_mode in flow/talk_skew.tcl), as the clock report judges them, so the
# step also delays early registers that talk to the banks or are read from them.
set ::talk_bank_mode offset
set talk_buffers [delay_early_registers 0.24 0.1 3 $loop_gates extracted eco_talk]
set moved_pins [move_late_pins_off_leaf_buffers 0.24 0.1 $loop_gates]
incr moved_pins [move_kept_leaf_buffers 0.24 0.1 $loop_gates]
incr talk_buffers [delay_early_registers 0.24 0.1 2 $loop_gates extracted eco_talk]
puts "ECO: $talk_buffers clock buffers ahead of early registers that talk, $moved_pins late clock pins\
  moved off their leaf buffers"
puts [format "ECO: banks' clock offset over the rest of the loop %.3f ns at the talk step's last reading" $::talk_bank_offset]

# Loop stages across the stage balance and the talk step
set channel [open $build_dir/reports/8_2_eco_talk_stages.rpt w]
puts $channel "worst setup slack of the level loop's stages, slow corner, extracted routes: before the ECO's clock steps,\
  after the arm trim and the loop window (trimmed), and after the talk step (after)"
puts $channel "$loop_links links of the loop's arms changed;\
  $talk_buffers clock buffers added, $moved_pins clock pins moved off their leaf buffers"
puts $channel [format "%-8s %9s %9s %9s %9s %9s" stage registers before_ns trimmed_ns after_ns change_ns]
foreach {name after} [loop_stage_setup] {
  set line [format "%-8s %9d %9.3f %9.3f %9.3f %9.3f" $name [llength $loop_data_pins($name)] \
    [dict get $stages_before $name] [dict get $stages_trimmed $name] $after \
    [expr {$after - [dict get $stages_before $name]}]]
  puts $channel $line
  puts "ECO loop stages: $line"
}
close $channel

# No buffering for slews here: the nets that a new buffer makes have no extracted parasitics, so the
# repair saw them without wire. In the first full ECO of r09 it put an sg13g2_buf_1 on a lane's
# broadcast net for fanout, which then drove 0.267 pF routed with a 1.68 ns slew, and setup went from
# -0.836 to -1.278 ns. Slews and loads are repaired on the global routes. Setup is repaired by sizing
# and pin swaps alone: with the cells held, no buffer could be placed (RSZ-0075), and without the
# electrical repair before it, rebuffering stopped the stage (RSZ-0074, no tree from the global routes).
repair_timing -setup -setup_margin 0.02 -skip_last_gasp -skip_buffering -skip_buffer_removal -skip_gate_cloning

# Hold, with placement estimates for the nets that the repair splits
# With the source set, the resizer estimates each net that it splits for a delay buffer as it goes
# (82 nets for 41 buffers on r12's antenna database), and every other net keeps its extraction. The
# setup repair above runs without it, as before, since the cells that it resizes keep their routes.
est::set_parasitics_src placement
repair_timing -hold -hold_margin 0.03

# Hold and removal in shift
read_shift_constraints
repair_timing -hold -hold_margin 0.03
read_sdc $func_sdc

# Only new and resized cells move, and their nets are routed again with the clock nets that a late
# pin moved to
route_touched_cells 1 $before $::talk_changed_nets
puts "ECO: [delete_loose_buffers] leaf buffers left without connections deleted"
detail_route_pass 1
