# Clock cells on their side of the SRAM macros
# A macro blocks Metal1 to Metal4, the only layers with vertical tracks, so a net between a cell
# above a macro and one below it, both within the macro's width, is routed round the macro's end.
# The tree stage times nets on straight estimates and sees none of that. On r14's database the
# legaliser moved the list writer's two info gates from their registers north of list macro C1
# into the channel below it (about 100 um), so the gated net ran round C1 twice (654 um of detour
# each way by the count below) and the info registers were clocked 2.0 ns after the list path's
# holding registers once routed; at the tree stage they read 0.55 ns.

# Macro outlines in database units, each {x_min y_min x_max y_max}
proc macro_outlines {} {
  set outlines {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $outlines
}

# Whether the points (x1, y1) and (x2, y2) lie on opposite sides of a macro, both within its width,
# and the detour round the nearer end if so (0 if not)
proc macro_detour {outlines x1 y1 x2 y2} {
  set detour 0
  foreach outline $outlines {
    lassign $outline x_min y_min x_max y_max
    if {min($y1, $y2) < $y_min && max($y1, $y2) > $y_max
        && $x1 > $x_min && $x1 < $x_max && $x2 > $x_min && $x2 < $x_max} {
      set around [expr {min(2 * $x_max - $x1 - $x2, $x1 + $x2 - 2 * $x_min)}]
      set detour [expr {max($detour, $around)}]
    }
  }
  return $detour
}

# Clock nets whose driver and a load lie on opposite sides of a macro: the count, the detours'
# sum in um, and the five longest
proc report_macro_crossings {label} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set outlines [macro_outlines]
  set crossings {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set worst 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      set worst [expr {max($worst, [macro_detour $outlines $driver_x $driver_y $x $y])}]
    }
    if {$worst > 0} {
      lappend crossings [list [expr {double($worst) / $micron}] [$net getName]]
    }
  }
  set total 0.0
  foreach crossing $crossings {
    set total [expr {$total + [lindex $crossing 0]}]
  }
  puts [format "%s: %d clock nets cross a macro, %.0f um of detour" $label [llength $crossings] $total]
  foreach crossing [lrange [lsort -real -decreasing -index 0 $crossings] 0 4] {
    puts [format "  %7.1f um %s" {*}$crossing]
  }
  return [llength $crossings]
}

# Clock gates, and buffers, inverters and delay cells that drive a clock net
proc clock_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} {
      lappend cells $inst
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
            && [[$iterm getNet] getSigType] eq "CLOCK"} {
          lappend cells $inst
          break
        }
      }
    }
  }
  return $cells
}

# A legal origin for inst in the row nearest to (x, y) on the same side of every macro, clear of
# fixed cells and of the spans already taken (a dict from row name to {x_min x_max} pairs)
proc site_on_side {inst x y outlines taken_name} {
  upvar $taken_name taken
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < $width} continue
    set row_y [$box yMin]
    set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
    if {[macro_detour $outlines $x $y $row_x $row_y] > 0} continue
    set distance [expr {abs($row_y - $y) + abs($row_x - $x)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no row for [$inst getName] on its side of the macros"
  }
  set box [$best getBBox]
  set site [$best getSpacing]
  set row_y [$box yMin]
  # Spans in this row that are taken: fixed and locked cells, and cells set here before
  set spans [expr {[dict exists $taken [$best getName]] ? [dict get $taken [$best getName]] : {}}]
  foreach other [$block getInsts] {
    if {[$other getPlacementStatus] ni {FIRM LOCKED COVER} || [[$other getMaster] isBlock]} continue
    set other_box [$other getBBox]
    if {[$other_box yMin] == $row_y} {
      lappend spans [list [$other_box xMin] [$other_box xMax]]
    }
  }
  # Sites outward from x, right and left in turn
  set start [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
  set start [expr {[$box xMin] + (($start - [$box xMin]) / $site) * $site}]
  for {set step 0} {$step < [$best getSiteCount]} {incr step} {
    foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
      if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} continue
      set free 1
      foreach span $spans {
        if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
          set free 0
          break
        }
      }
      if {$free} {
        dict lappend taken [$best getName] [list $candidate [expr {$candidate + $width}]]
        return [list $candidate $row_y [$best getOrient]]
      }
    }
  }
  error "no free site for [$inst getName] in row [$best getName]"
}

# Whether a point lies over a macro
proc over_macro {outlines x y} {
  foreach outline $outlines {
    lassign $outline x_min y_min x_max y_max
    if {$x > $x_min && $x < $x_max && $y >= $y_min && $y <= $y_max} {
      return 1
    }
  }
  return 0
}

# A height at x just off the macro under (x, y), on the nearer side, or y itself if no macro is there
proc off_macro {outlines x y} {
  foreach outline $outlines {
    lassign $outline x_min y_min x_max y_max
    if {$x > $x_min && $x < $x_max && $y >= $y_min && $y <= $y_max} {
      return [expr {2 * $y >= $y_min + $y_max ? $y_max + 1 : $y_min - 1}]
    }
  }
  return $y
}

# Mean height of the pins that share a clock net with inst (its enable and scan enable pins, on
# data nets that span the die, are not counted)
proc neighbour_y {inst} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      lassign [$other getAvgXY] found x y
      set sum [expr {$sum + $y}]
      incr count
    }
  }
  if {!$count} {
    error "[$inst getName] shares no clock net with another cell"
  }
  return [expr {$sum / $count}]
}

# Legalize, keeping every clock cell on the side of the macros where it stood before, or, for a
# cell that the tree builder left over a macro, on the side where the pins of its nets lie on
# average (r14's builder moved the list writer's info gates from their registers onto list macro
# C1, and the legaliser then took them into the channel below it). A clock cell that the legaliser
# moves across a macro is set back on a free site of its own side, held there (FIRM) while the
# legaliser moves the cells under it, and released.
proc legalize_keeping_clock_sides {label} {
  set outlines [macro_outlines]
  set before {}
  foreach inst [clock_cells] {
    lassign [$inst getLocation] x y
    if {[over_macro $outlines $x $y]} {
      set y [off_macro $outlines $x [expr {int([neighbour_y $inst])}]]
    }
    lappend before [list $inst $x $y]
  }
  detailed_placement -max_displacement {1000 400}
  set kept 0
  for {set round 1} {$round <= 3} {incr round} {
    set crossed {}
    foreach entry $before {
      lassign $entry inst x y
      lassign [$inst getLocation] now_x now_y
      if {[macro_detour $outlines $x $y $now_x $now_y] > 0} {
        lappend crossed $entry
      }
    }
    if {![llength $crossed]} break
    set taken {}
    foreach entry $crossed {
      lassign $entry inst x y
      lassign [site_on_side $inst $x $y $outlines taken] site_x site_y orient
      $inst setOrient $orient
      $inst setLocation $site_x $site_y
      $inst setPlacementStatus FIRM
    }
    detailed_placement -max_displacement {1000 400}
    foreach entry $crossed {
      [lindex $entry 0] setPlacementStatus PLACED
    }
    incr kept [llength $crossed]
    puts "$label, round $round: [llength $crossed] clock cells set back on their side of a macro"
  }
  if {[llength $crossed]} {
    error "$label: clock cells still moved across a macro after three rounds"
  }
  return $kept
}
