# Floorplan and scan targets on the placed database: openroad -exit scripts/check_floorplan.tcl
# The database is $CHECK_DB if set, else 5_place.odb in $BUILD_DIR.
source [file join [file dirname [info script]] .. flow common.tcl]

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/5_place.odb"}]
read_db $database
puts "checking $database"

set failures {}
proc verdict {name ok figure} {
  global failures
  if {$ok} {
    puts "PASS $name: $figure"
  } else {
    puts "FAIL $name: $figure"
    lappend failures $name
  }
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
proc microns {value} {
  global dbu
  return [expr {$value / $dbu}]
}

# Outline
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set aspect [expr {$die_width / $die_height}]
verdict "die aspect 3:2 within 1%" [expr {abs($aspect / 1.5 - 1.0) <= 0.01}] \
  [format "%.1f x %.1f um, ratio %.4f" $die_width $die_height $aspect]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
verdict "core width at least 2250 um" [expr {$core_width >= 2250.0}] [format "%.1f x %.1f um" $core_width $core_height]

# Utilization: standard cells and macros over the core
set cell_area 0.0
set macro_area 0.0
set cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_area [expr {$core_width * $core_height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict "utilization in 45..60% (target 52%)" [expr {$utilization >= 45.0 && $utilization <= 60.0}] \
  [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $utilization $cell_area $macro_area $core_area]

# Macros: inside the core, facing the logic, with a keep-out clear of cells
set planned_orientation {L0 R0 L1 R0 L2 R0 L3 R0 L4 R0 C0 MX C1 R0 LLR MX}
set planned_facing {L0 south L1 south L2 south L3 south L4 south C0 north C1 south LLR north}
if {[catch {macro_roles} roles]} {
  verdict "macros found by master" 0 $roles
  set roles {}
}
dict for {role inst} $roles {
  set name [$inst getName]
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && \
    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  verdict "$role inside the core" $inside \
    [format "%s at (%.2f, %.2f) to (%.2f, %.2f)" $name [microns [$box xMin]] [microns [$box yMin]] \
      [microns [$box xMax]] [microns [$box yMax]]]

  # Every signal pin of these macros lies on the master's lower edge, so R0 faces south and MX north
  set orientation [$inst getOrient]
  set facing [expr {$orientation in {R0 MY} ? "south" : ($orientation in {MX R180} ? "north" : "sideways")}]
  verdict "$role faces [dict get $planned_facing $role]" \
    [expr {$orientation eq [dict get $planned_orientation $role] && $facing eq [dict get $planned_facing $role]}] \
    "$orientation, pins face $facing"

  verdict "$role fixed" [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]

  set halo [expr {round($macro_halo * $dbu)}]
  set left [expr {[$box xMin] - $halo}]
  set bottom [expr {[$box yMin] - $halo}]
  set right [expr {[$box xMax] + $halo}]
  set top [expr {[$box yMax] + $halo}]
  set intruders {}
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $left && [$cell_box xMin] < $right && [$cell_box yMax] > $bottom && [$cell_box yMin] < $top} {
      lappend intruders [$cell getName]
    }
  }
  verdict "$role keep-out of $macro_halo um clear of cells" [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells inside[expr {[llength $intruders] ? ", first [lindex $intruders 0]" : ""}]"
}

# Pins by side and in bus order
set planned_sides {
  north {lvl_valid lvl_ready lvl_data}
  south {llr_valid llr_ready llr_data}
  west {pass_in_valid pass_in_data psel penable pwrite paddr pwdata prdata pready pslverr
        clk rst_n pclk presetn test_mode scan_en scan_in scan_out}
  east {pass_out_valid pass_out_data}
}
proc pin_side {bterm} {
  global die
  set box [$bterm getBBox]
  set distances [list \
    north [expr {[$die yMax] - [$box yMax]}] south [expr {[$box yMin] - [$die yMin]}] \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}]]
  set side ""
  set nearest ""
  foreach {name distance} $distances {
    if {$nearest eq "" || $distance < $nearest} {
      set side $name
      set nearest $distance
    }
  }
  return $side
}
set misplaced {}
set disordered {}
set placed_ports 0
set bus_positions {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set base [regsub {\[\d+\]$} $name ""]
  set expected ""
  foreach {side names} $planned_sides {
    if {$base in $names} { set expected $side }
  }
  incr placed_ports
  set side [pin_side $bterm]
  if {$side ne $expected} {
    lappend misplaced "$name on $side, planned [expr {$expected eq "" ? "nowhere" : $expected}]"
    continue
  }
  if {[regexp {\[(\d+)\]$} $name -> bit]} {
    set box [$bterm getBBox]
    set along [expr {$side in {north south} ? [$box xMin] : [$box yMin]}]
    dict lappend bus_positions $base [list $bit $along]
  }
}
verdict "pins on their planned sides" [expr {[llength $misplaced] == 0}] \
  "$placed_ports signal pins, [llength $misplaced] misplaced[expr {[llength $misplaced] ? ", first [lindex $misplaced 0]" : ""}]"
dict for {bus entries} $bus_positions {
  set positions {}
  foreach entry [lsort -integer -index 0 $entries] {
    lappend positions [lindex $entry 1]
  }
  set rising [expr {[lsort -integer -unique $positions] eq $positions}]
  set falling [expr {[lsort -integer -unique -decreasing $positions] eq $positions}]
  if {!$rising && !$falling} {
    lappend disordered $bus
  }
}
verdict "buses in bit order along their side" [expr {[llength $disordered] == 0}] \
  "[dict size $bus_positions] buses[expr {[llength $disordered] ? ", out of order: $disordered" : ""}]"

# Routing layers: signals on Metal1 to Metal5, nothing at all on TopMetal2
set tech [ord::get_db_tech]
set top_signal [$tech findLayer Metal5]
set setting [$tech findLayer $max_routing_layer]
verdict "signal routing layers end at Metal5" \
  [expr {$setting ne "NULL" && [$setting getRoutingLevel] <= [$top_signal getRoutingLevel] && $min_routing_layer eq "Metal2"}] \
  "flow setting $min_routing_layer to $max_routing_layer"
set high_pins {}
foreach bterm [$block getBTerms] {
  set power [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [$shape getTechLayer]
      if {[$layer getName] eq "TopMetal2" || (!$power && [$layer getRoutingLevel] > [$top_signal getRoutingLevel])} {
        lappend high_pins "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
verdict "no signal pin above Metal5 and no pin on TopMetal2" [expr {[llength $high_pins] == 0}] \
  "[llength $high_pins] found[expr {[llength $high_pins] ? ", first [lindex $high_pins 0]" : ""}]"
set top_metal2 0
set signal_high 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {$layer eq "NULL"} continue
      if {[$layer getName] eq "TopMetal2"} { incr top_metal2 }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > [$top_signal getRoutingLevel]} { incr signal_high }
    }
  }
}
verdict "nothing on TopMetal2" [expr {$top_metal2 == 0}] "$top_metal2 supply shapes"
verdict "no signal wire above Metal5" [expr {$signal_high == 0}] "$signal_high shapes"

# Scan: every register is a scan flop
set plain {}
set scan_flops 0
foreach register [all_registers -cells] {
  set master_name [get_property $register ref_name]
  if {[[[ord::get_db] findMaster $master_name] isBlock]} continue
  if {[string match sg13g2_slgcp_* $master_name]} continue
  if {$master_name in $scan_flop_masters} {
    incr scan_flops
  } else {
    lappend plain "[get_full_name $register] ($master_name)"
  }
}
verdict "every flop a scan flop" [expr {[llength $plain] == 0 && $scan_flops > 0}] \
  "$scan_flops scan flops, [llength $plain] plain[expr {[llength $plain] ? ", first [lindex $plain 0]" : ""}]"

if {[llength $failures]} {
  puts "FLOORPLAN CHECK FAIL: [join $failures {; }]"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
