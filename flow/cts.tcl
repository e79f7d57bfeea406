# Clock trees by level: trunk, one balanced level of clock gates and SRAM clock pins, a tree per gate
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] parasitics.tcl]
source [file join [file dirname [info script]] macro_side.tcl]
source [file join [file dirname [info script]] talk_skew.tcl]

load_stage 5_stitch
set_corner_rc

set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement
repair_clock_inverters

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# List-macro channel
# The two list macros face each other across a channel, so a clock net from a buffer behind either
# of them runs round the macro's far end.
set roles [macro_roles]
set channel_boxes {}
foreach role {C0 C1} {
  lappend channel_boxes [[dict get $roles $role] getBBox]
}
lassign [lsort -integer -index 1 [lmap box $channel_boxes {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]] lower upper
set channel_x_min [expr {min([lindex $lower 0], [lindex $upper 0])}]
set channel_x_max [expr {max([lindex $lower 2], [lindex $upper 2])}]
set channel_y_min [expr {[lindex $lower 3] - 2 * $micron}]
set channel_y_max [expr {[lindex $upper 1] + 2 * $micron}]
proc in_list_channel {x y} {
  global channel_x_min channel_x_max channel_y_min channel_y_max
  expr {$x >= $channel_x_min && $x <= $channel_x_max && $y >= $channel_y_min && $y <= $channel_y_max}
}

# Clock gates among their registers
# The placer leaves a gate where its enable pulls it. In r11 the list writer's info gates sat in the
# list-macro channel with 12 of their 16 registers north of macro C1, so their leaf trees crossed
# the macro. Each gate is moved onto the register nearest the centre of its own group, outside the
# channel unless all of the group is in it.
set gates_placed 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  set sinks {}
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $x $y [$iterm getName]]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {$sum_x / [llength $sinks]}]
  set centre_y [expr {$sum_y / [llength $sinks]}]
  set candidates [lmap sink $sinks {
    if {[in_list_channel [lindex $sink 0] [lindex $sink 1]]} continue
    set sink
  }]
  if {![llength $candidates]} {
    set candidates $sinks
  }
  set nearest ""
  foreach sink $candidates {
    lassign $sink x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $sink
      set nearest_distance $distance
    }
  }
  $inst setLocation [expr {int([lindex $nearest 0])}] [expr {int([lindex $nearest 1])}]
  $inst setPlacementStatus PLACED
  incr gates_placed
}
puts "$gates_placed clock gates placed among their registers"

# Tree by level
# One call builds the levels: for each clock a tree to the clock gates and SRAM clock pins, a tree
# behind each gate, one for the ungated registers, and delay buffers that balance them. A second
# call in the same session stops with CTS-0065, so the levels cannot be built one by one with
# settings of their own. Leaf clusters hold at most 8 registers (the library's fanout limit)
# within 60 um. Gates and SRAM clock pins are clustered in pairs at most 50 um across, because the
# builder pads a whole cluster with delay buffers, and in clusters of four it left gates with
# short and long subtrees up to 0.5 ns apart. Buffers 250 um apart rather than 150 um took the
# registers' mean insertion at the tree stage from 3.60 to 2.84 ns.
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf sg13g2_buf_16 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -macro_clustering_size 2 \
  -macro_clustering_max_diameter 50 \
  -distance_between_buffers 250 \
  -apply_ndr none \
  -repair_clock_nets
report_cts -out_file $build_dir/reports/6_cts_tree.rpt

# Fanout of the tree's own nets
# With buffers 250 um apart the builder leaves the short branches near a gate unbuffered, so a few
# gated roots drove 16 or 32 loads, over the library's limit of 8. Such a net's loads are split by
# position into groups of 8, each behind a buffer of its own at the group's centre.
set wide_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y [$iterm getName]]
    }
  }
  if {[llength $loads] > 8} {
    lappend wide_nets $loads
  }
}

# A buffer at the centre of a group of clock pins, each given as {x y name} in database units
# The pins are looked up one by one: a Tcl list of names with escaped brackets reaches get_pins
# escaped twice (STA-0363).
proc buffer_at_centre {cell name loads} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set pins {}
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    lassign $load x y pin_name
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      error "clock pin $pin_name not found"
    }
    lappend pins $pin
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name $name \
    -location [list [expr {$sum_x / [llength $loads] / $micron}] [expr {$sum_y / [llength $loads] / $micron}]]
}

foreach loads $wide_nets {
  set count [expr {int(ceil([llength $loads] / 8.0))}]
  set sorted [lsort -real -index 0 $loads]
  set size [expr {int(ceil(double([llength $sorted]) / $count))}]
  for {set first 0} {$first < [llength $sorted]} {incr first $size} {
    buffer_at_centre sg13g2_buf_16 clock_split [lrange $sorted $first [expr {$first + $size - 1}]]
  }
}
puts "[llength $wide_nets] clock nets over a fanout of 8 split"

# Clock repeaters into the list-macro channel
# In r09 eight clock pins in the channel had up to 224 ps of slew at the typical corner. Every
# clock net that reaches into the channel from outside gets one buffer amid its loads there, so
# only that buffer's input sees the long wire. Data nets are left to the ECO's driver sizing:
# buffered here too, they crowded the pin edge of list macro C0, and detailed routing ended with
# five Metal5 shorts there, three of them on those buffers' nets.
set channel_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  if {[in_list_channel $driver_x $driver_y]} continue
  set loads {}
  set sum_x 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {[in_list_channel $x $y]} {
      lappend loads [$iterm getName]
      set sum_x [expr {$sum_x + $x}]
    }
  }
  if {[llength $loads] > 0} {
    lappend channel_nets [list [expr {$sum_x / [llength $loads] / $micron}] $loads]
  }
}
set channel_y [expr {($channel_y_min + $channel_y_max) / 2.0 / $micron}]
# The pins are looked up one by one: a Tcl list of names with escaped brackets reaches get_pins
# escaped twice, and in r10 every register pin among them was lost (STA-0363).
foreach entry $channel_nets {
  lassign $entry x loads
  set pins {}
  foreach load $loads {
    set pin [get_pins -quiet $load]
    if {$pin eq ""} {
      error "clock pin $load not found"
    }
    lappend pins $pin
  }
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -location [list $x $channel_y] \
    -buffer_name list_channel
}
puts "[llength $channel_nets] clock nets buffered into the list-macro channel"

# Leaf buffers for stray clock pins
# The builder hangs a register that lies away from the rest of its cluster straight on the branch
# above, and r12 read 154.94 ps of slew at the typical corner on such a pin 296 um from its buffer.
# Each clock net's registers and clock gates are grouped again at the leaf diameter, and a group
# whose nearest pin lies further than that from the driver gets a leaf buffer at its centre. On a
# net that also feeds further buffers, a channel repeater among them, every group gets one, since
# those pins sit a level above their neighbours. Dummy loads that the builder adds for balance
# drive nothing and are not counted.
set leaf_diameter 60
proc drives_load {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        return 1
      }
    }
  }
  return 0
}
set stray_groups {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set branch 0
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
      if {[drives_load [$iterm getInst]]} {
        set branch 1
      }
    } elseif {([$master isSequential] || [string match sg13g2_slgcp_* [$master getName]]) && ![$master isBlock]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y [$iterm getName]]
    }
  }
  set groups {}
  foreach sink [lsort -real -index 0 $sinks] {
    lassign $sink distance x y
    set joined 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      set group [lindex $groups $index]
      lassign [lindex $group 0] seed_distance seed_x seed_y
      if {[llength $group] < 8 && abs($x - $seed_x) + abs($y - $seed_y) <= $leaf_diameter * $micron} {
        lset groups $index [linsert $group end $sink]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend groups [list $sink]
    }
  }
  foreach group $groups {
    if {$branch || [lindex $group 0 0] > $leaf_diameter * $micron} {
      lappend stray_groups $group
    }
  }
}
foreach group $stray_groups {
  buffer_at_centre sg13g2_buf_8 clock_leaf [lmap sink $group {lrange $sink 1 end}]
}
puts "[llength $stray_groups] leaf buffers for stray clock pins"

# Repeaters from the clock pins
# The builder starts its tree at the centre of the sinks and leaves the wire from the west-edge
# pin unbuffered, so the port's sg13g2_buf_2 drove 1.3 mm (0.7 ns of slew at the root buffer).
# A buffer beside the pin and repeaters every 350 um towards the roots take that wire over.
proc buffer_clock_trunk {port spacing} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set pin_box [[$block findBTerm $port] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $micron + 10.0}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $micron}]
  set sum_x 0.0
  set sum_y 0.0
  set roots [[[$block findBTerm $port] getNet] getITerms]
  foreach iterm $roots {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + double($x) / $micron}]
    set sum_y [expr {$sum_y + double($y) / $micron}]
  }
  set root_x [expr {$sum_x / [llength $roots]}]
  set root_y [expr {$sum_y / [llength $roots]}]
  set stages [expr {int(ceil((abs($root_x - $pin_x) + abs($root_y - $pin_y)) / $spacing))}]
  for {set stage [expr {$stages - 1}]} {$stage >= 0} {incr stage -1} {
    set fraction [expr {double($stage) / $stages}]
    insert_buffer -buffer_cell sg13g2_buf_16 -net $port -buffer_name ${port}_trunk -net_name ${port}_trunk \
      -location [list [expr {$pin_x + ($root_x - $pin_x) * $fraction}] [expr {$pin_y + ($root_y - $pin_y) * $fraction}]]
  }
  puts "$port: $stages trunk buffers for [llength $roots] roots"
}
buffer_clock_trunk clk 350
buffer_clock_trunk pclk 350

# Useful skew for the survivor banks
# The banks take the sorter's S2 result and are read five cycles later, by their own slot's S2 and
# by the list writer. Without a delay the paths from the sorter into the banks missed by 0.81 ns
# at the tree stage, while in r09 every path from a bank had 5.9 ns or more to spare. Three cells
# after each bank's clock gate hold the bank registers back by about 1 ns at the slow corner.
# Ten sg13g2_buf_16 did the same for about 47 uW a bank, the three cells take 3.6 and 4.9 uW
# (report_power at the slow corner, the gate open every cycle). Buffers and nets take
# different names: with one name for both, the numbers that insert_buffer appends gave a net the
# name of a buffer, and read_spef then lost those nets' inner nodes (STA-1652).
set bank_delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
foreach bank {0 1} {
  set gate_pin "u_tree/u_survivors/gen_bank\\\[$bank\\\].u_bank_gate/u_cell/GCLK"
  set gate_iterm [$block findITerm $gate_pin]
  if {$gate_iterm eq "NULL"} {
    error "no clock gate output $gate_pin"
  }
  lassign [$gate_iterm getAvgXY] found x y
  foreach cell $bank_delay_cells {
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects [get_pins [$gate_iterm getName]]] \
      -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
      -buffer_name bank${bank}_clock_delay -net_name bank${bank}_delayed_clock
  }
}

# Legal sites for the tree's buffers, each on the side of the macros where the builder put it
report_macro_crossings "tree as built"
legalize_keeping_clock_sides "tree legalized"
report_macro_crossings "tree legalized"

# Propagated clocks: the constraints are read again so that port delays count from the mean
# register clock arrival of the built tree
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement

# Registers that talk
# The builder balances the gate level on its own estimate, and the split, channel and leaf buffers
# above then leave single branches about 0.1 ns late, so registers with a data path between them
# read up to 0.39 ns apart. Each register D pin and SRAM input is traced back through logic to the
# clock pins that reach it. A late SRAM clock pin loses links of the builder's delay chain ahead of
# it, and an early register gets buffers ahead of it, one chain per clock net and round. Skew is
# read on late arrivals at the slow corner (5% above the mean arrival of the clock report) and held
# to 0.26 ns, inside the report's 0.3 ns. The level loop's gates, the parents and the banks keep
# their clocks so that no loop stage loses time, and a pin is only delayed while its outputs keep
# 0.2 ns of setup slack.
set talk_limit 0.26
set talk_step 0.1
set talk_rounds 4
set fixed_gates {*u_e1_gate* *u_e2_gate* *u_s1_gate* *u_history_gate* *u_parent_gate* *u_bank_gate*}

# Clock pins, their groups and the inputs that capture on them (flow/talk_skew.tcl)
talk_setup

# Late SRAM clock pins
# Each SRAM clock pin is set against the registers that it talks to, and while it is later than
# the earliest of them by more than the limit, a link of the delay chain ahead of it is taken out.
measure_talk
set partners {}
foreach capture $talk_captures {
  lassign $capture iterm capture_pin
  set span [talk_span [$iterm getNet]]
  if {![llength $span]} continue
  lassign $span low low_pin high high_pin
  foreach pin [list $low_pin $high_pin] {
    if {[[[[$block findITerm $pin] getInst] getMaster] isBlock]} {
      dict lappend partners $pin $talk_arrival($capture_pin)
    }
  }
  if {[[[[$block findITerm $capture_pin] getInst] getMaster] isBlock]} {
    dict lappend partners $capture_pin $low $high
  }
}
set links_removed 0
dict for {pin times} $partners {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set time $talk_arrival($pin)
  set net [[$block findITerm $pin] getNet]
  while {$time - $low > $talk_limit && $time - $talk_step > $high - $talk_limit} {
    set link [chain_link $net]
    if {$link eq ""} break
    bypass_buffer $link
    set time [expr {$time - $talk_step}]
    incr links_removed
  }
}
estimate_parasitics -placement
puts "$links_removed links of delay chains taken out ahead of late SRAM clock pins"

# Early registers
set talk_buffers [delay_early_registers $talk_limit $talk_step $talk_rounds $fixed_gates placement talk_delay]
puts "$talk_buffers clock buffers ahead of early registers that talk"

# Electrical repair, then setup, then hold. The scan enable and test mode are freed as in
# placement, so that their nets are buffered and the scan shift paths get hold repair too.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 15 -cap_margin 15
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
# Setup repair is bounded: with propagated clocks each move retimes much of the tree, and an
# unbounded repair of the 1,200 endpoints that the skew opens ran for 45 minutes without a result.
repair_timing -setup -setup_margin 0.0 -repair_tns 0 -max_iterations 600 -skip_last_gasp -verbose
repair_timing -hold -hold_margin 0.05

legalize_keeping_clock_sides "after repair"
optimize_mirroring
report_macro_crossings "tree stage"
check_placement -verbose

global_connect
save_stage 6_cts

# Timing with the constraints as written
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
set report $build_dir/reports/6_cts_timing.rpt
report_tns -digits 3 > $report
report_wns -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
foreach corner {slow fast} {
  report_checks -path_delay min -corner $corner -group_path_count 5 -endpoint_path_count 1 -format end \
    >> $report
}
report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/6_cts_electrical.rpt
puts [exec cat $report]
