# Pins of a layout held to the pin order file: openroad -exit scripts/check_pin_order.tcl
# The database is $CHECK_DB if set, else 9_final.odb in $BUILD_DIR; the file is $PIN_ORDER if set.
source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow pin_order.tcl]

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/9_final.odb"}]
set pin_order [expr {[info exists ::env(PIN_ORDER)] ? $::env(PIN_ORDER) : "$project_root/constraints/greenshank_eq.pin_order"}]
set groups [read_pin_order $pin_order]
read_db $database
puts "checking $database against $pin_order"

set failures {}
proc verdict {name problems figure} {
  global failures
  if {[llength $problems] == 0} {
    puts "PASS $name: $figure"
  } else {
    puts "FAIL $name: $figure, [llength $problems] wrong, first: [join [lrange $problems 0 2] {; }]"
    lappend failures $name
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# Every signal port in the file, and every pin of the file in the layout
set listed {}
foreach group $groups {
  foreach pin [dict get $group pins] { dict set listed $pin 1 }
}
set unlisted {}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  incr signal_ports
  if {![dict exists $listed [$bterm getName]]} {
    lappend unlisted "[$bterm getName] not in the file"
  }
}
set absent {}
dict for {pin unused} $listed {
  if {[$block findBTerm $pin] eq "NULL"} {
    lappend absent "$pin not in the layout"
  }
}
if {$signal_ports == 0 || [dict size $listed] == 0} {
  lappend absent "no signal ports or no pins listed"
}
verdict "every signal port in the pin order" [concat $unlisted $absent] \
  "$signal_ports ports, [dict size $listed] pins in [llength $groups] groups"

# Edge, layer, order and pitch of each group. A pin is one placed shape touching its edge, and its
# position is the shape's centre along that edge.
set positions {}
foreach group $groups {
  set name [dict get $group group]
  set edge [dict get $group edge]
  set layer [dict get $group layer]
  set pitch [expr {round([dict get $group pitch] * $dbu)}]
  set pins [dict get $group pins]
  set step [expr {[dict get $group from] in {north east} ? -$pitch : $pitch}]

  set edge_problems {}
  set layer_problems {}
  set order_problems {}
  set previous ""
  set previous_pin ""
  foreach pin $pins {
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL"} {
      lappend edge_problems "$pin missing"
      set previous ""
      continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] in {NONE UNPLACED}} continue
      foreach box [$bpin getBoxes] { lappend boxes $box }
    }
    if {[llength $boxes] != 1} {
      lappend edge_problems "$pin has [llength $boxes] placed shapes"
      set previous ""
      continue
    }
    set box [lindex $boxes 0]
    if {[[$box getTechLayer] getName] ne $layer} {
      lappend layer_problems "$pin on [[$box getTechLayer] getName]"
    }
    switch $edge {
      north { set touches [expr {[$box yMax] == [$die yMax]}] }
      south { set touches [expr {[$box yMin] == [$die yMin]}] }
      west  { set touches [expr {[$box xMin] == [$die xMin]}] }
      east  { set touches [expr {[$box xMax] == [$die xMax]}] }
    }
    if {!$touches} {
      lappend edge_problems [format "%s not on the %s edge, at (%s, %s)" $pin $edge \
        [microns [$box xMin]] [microns [$box yMin]]]
    }

    # Twice the centre, to stay in whole database units
    set position [expr {$edge in {north south} ? [$box xMin] + [$box xMax] : [$box yMin] + [$box yMax]}]
    dict set positions $pin $position
    if {$previous ne "" && $position - $previous != 2 * $step} {
      set advance [expr {($position - $previous) / 2 * ($step < 0 ? -1 : 1)}]
      lappend order_problems [format "%s follows %s at %s um" $pin $previous_pin [microns $advance]]
    }
    set previous $position
    set previous_pin $pin
  }
  verdict "$name on the $edge edge" $edge_problems "[llength $pins] pins"
  verdict "$name on $layer" $layer_problems "[llength $pins] pins"
  verdict "$name in order at [dict get $group pitch] um" $order_problems \
    "[lindex $pins 0] to [lindex $pins end] from the [dict get $group from] end"
}

# Each pass-through output at the height of its input, so every bit crosses on one track
set pass_groups {}
foreach group $groups {
  dict set pass_groups [dict get $group group] [dict get $group pins]
}
set crossing_problems {}
if {![dict exists $pass_groups pass_in] || ![dict exists $pass_groups pass_out]} {
  lappend crossing_problems "groups pass_in and pass_out not both in $pin_order"
} elseif {[llength [dict get $pass_groups pass_in]] != [llength [dict get $pass_groups pass_out]]} {
  lappend crossing_problems "pass_in and pass_out differ in length"
} else {
  foreach in_pin [dict get $pass_groups pass_in] out_pin [dict get $pass_groups pass_out] {
    if {![dict exists $positions $in_pin] || ![dict exists $positions $out_pin]} {
      lappend crossing_problems "$in_pin or $out_pin not placed"
    } elseif {[dict get $positions $in_pin] != [dict get $positions $out_pin]} {
      lappend crossing_problems [format "%s at %s um, %s at %s um" $in_pin \
        [microns [expr {[dict get $positions $in_pin] / 2}]] $out_pin [microns [expr {[dict get $positions $out_pin] / 2}]]]
    }
  }
}
verdict "pass-through outputs level with their inputs" $crossing_problems \
  "[llength [dict get $pass_groups pass_in]] pairs"

# Group positions against the macros: level stream in the gap of row N1, LLR stream between the
# list banks and the LLR buffer, pass-through within its band over row N2, control pins below row N2
proc group_span {pins} {
  global positions
  set first ""
  set last ""
  foreach pin $pins {
    if {![dict exists $positions $pin]} continue
    set position [dict get $positions $pin]
    if {$first eq "" || $position < $first} { set first $position }
    if {$last eq "" || $position > $last} { set last $position }
  }
  return [list [expr {$first eq "" ? "" : $first / 2}] [expr {$last eq "" ? "" : $last / 2}]]
}
set roles [macro_roles]
proc box_of {role} {
  global roles
  return [[dict get $roles $role] getBBox]
}
set band_bottom [expr {[[box_of L2] yMin] + round($pass_band_low * $dbu)}]
set band_top [expr {[[box_of L2] yMin] + round($pass_band_high * $dbu)}]
set list_east [expr {max([[box_of C0] xMax], [[box_of C1] xMax])}]
set spans [dict create \
  level_stream [list [[box_of L0] xMax] [[box_of L1] xMin] "the gap of row N1"] \
  llr_stream [list $list_east [[box_of LLR] xMin] "the space between the list banks and the LLR buffer"] \
  pass_in [list $band_bottom $band_top "the pass-through band"] \
  pass_out [list $band_bottom $band_top "the pass-through band"] \
  control [list [$die yMin] [[box_of L2] yMin] "the west edge below row N2"]]
set span_problems {}
foreach group $groups {
  set name [dict get $group group]
  if {![dict exists $spans $name]} {
    lappend span_problems "group $name has no planned span"
    continue
  }
  lassign [dict get $spans $name] low high place
  lassign [group_span [dict get $group pins]] first last
  if {$first eq "" || $first < $low || $last > $high} {
    lappend span_problems [format "%s from %s to %s um, outside %s (%s to %s um)" $name \
      [expr {$first eq "" ? "none" : [microns $first]}] [expr {$last eq "" ? "none" : [microns $last]}] \
      $place [microns $low] [microns $high]]
  } else {
    puts [format "  %s from %s to %s um, within %s (%s to %s um)" $name [microns $first] [microns $last] \
      $place [microns $low] [microns $high]]
  }
}
verdict "groups in their planned spans" $span_problems "[dict size $spans] spans"

if {[llength $failures]} {
  puts "PIN ORDER CHECK FAIL: [join $failures {; }]"
  exit 1
}
puts "PIN ORDER CHECK PASS"
