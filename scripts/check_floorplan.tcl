# Floorplan and scan targets on the stitched database: openroad -exit scripts/check_floorplan.tcl
# The database is $CHECK_DB if set, else 5_stitch.odb in $BUILD_DIR.
source [file join [file dirname [info script]] .. flow common.tcl]

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/5_stitch.odb"}]
read_db $database
read_sdc $func_sdc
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
verdict "core width at least 2257 um" [expr {$core_width >= 2257.0}] [format "%.1f x %.1f um" $core_width $core_height]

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
# One point is about 54,000 um2 of the core, 3% of the cell area and ten times the spread that runs
# r06 and r10 to r13 read (52.2% to 52.3%). Above the target the fixed outline loses the room it was
# sized for, so one point is allowed there. Below it the outline only has room to spare, and three
# points (about 0.16 mm2) bound what it may waste before the netlist itself is in question.
set utilization_target 52.0
set utilization_above 1.0
set utilization_below 3.0
verdict "utilization $utilization_target% (at most $utilization_above point above, $utilization_below below)" \
  [expr {$utilization <= $utilization_target + $utilization_above
         && $utilization >= $utilization_target - $utilization_below}] \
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

# Scan chains, traced back from each scan_out through buffers
set scan_domain {}
foreach clock [all_clocks] {
  foreach register [all_registers -clock [get_name $clock] -cells] {
    set inst [sta::sta_to_db_inst $register]
    if {[[$inst getMaster] getName] in $scan_flop_masters} {
      dict set scan_domain [$inst getName] [get_name $clock]
    }
  }
}

proc traced_driver {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set driver $bterm }
    }
    if {$driver eq "" || [string match *dbBTerm $driver]} {
      return $driver
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc scan_flop_of {driver} {
  global scan_flop_masters
  if {$driver eq "" || [string match *dbBTerm $driver]} {
    return ""
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] getName] ni $scan_flop_masters || [[$driver getMTerm] getName] ne "Q"} {
    return ""
  }
  return $inst
}

set chain_problems {}
set gate_problems {}
set chain_lengths {}
set chain_clock {}
set chain_of {}
set repeated {}
set mixed {}
set tails {}
set domain_lengths {}
for {set index 0} {$index < 8} {incr index} {
  set out [$block findBTerm "scan_out\[$index\]"]
  set in [$block findBTerm "scan_in\[$index\]"]
  if {$out eq "NULL" || $in eq "NULL"} {
    lappend chain_problems "chain $index has no ports"
    continue
  }
  set gate_output [traced_driver [$out getNet]]
  set tail ""
  set gated 0
  if {$gate_output ne "" && [string match *dbITerm $gate_output] \
      && [string match sg13g2_and2_* [[[$gate_output getInst] getMaster] getName]]} {
    set gate [$gate_output getInst]
    set inputs [list [traced_driver [[$gate findITerm A] getNet]] [traced_driver [[$gate findITerm B] getNet]]]
    foreach driver $inputs other [lreverse $inputs] {
      if {$driver ne "" && [string match *dbBTerm $driver] && [$driver getName] eq "test_mode"} {
        set tail [scan_flop_of $other]
        set gated [expr {$tail ne ""}]
      }
    }
  }
  if {!$gated} {
    lappend gate_problems "scan_out\[$index\]"
    lappend chain_problems "chain $index has no gated tail"
    continue
  }

  set flops {}
  set flop $tail
  set complete 0
  while {[llength $flops] <= [dict size $scan_domain]} {
    lappend flops $flop
    set driver [traced_driver [[$flop findITerm SCD] getNet]]
    if {$driver ne "" && [string match *dbBTerm $driver]} {
      set complete [expr {$driver eq $in}]
      break
    }
    set flop [scan_flop_of $driver]
    if {$flop eq ""} break
  }
  if {!$complete} {
    lappend chain_problems "chain $index is broken or does not start at scan_in\[$index\] ([llength $flops] flops traced from its tail)"
    continue
  }
  lappend tails $tail
  set clocks {}
  foreach flop $flops {
    set name [$flop getName]
    if {[dict exists $chain_of $name]} {
      lappend repeated $name
    }
    dict set chain_of $name $index
    dict set clocks [expr {[dict exists $scan_domain $name] ? [dict get $scan_domain $name] : "none"}] 1
  }
  if {[dict size $clocks] != 1} {
    lappend mixed "chain $index ([dict keys $clocks])"
  }
  dict set chain_lengths $index [llength $flops]
  dict set chain_clock $index [lindex [dict keys $clocks] 0]
  dict lappend domain_lengths [lindex [dict keys $clocks] 0] [llength $flops]
}
set length_figure [join [lmap {index length} $chain_lengths {format "%d:%d" $index $length}] " "]
verdict "eight scan chains from scan_in to scan_out" [expr {[llength $chain_problems] == 0}] \
  "lengths $length_figure[expr {[llength $chain_problems] ? ", [lindex $chain_problems 0]" : ""}]"
verdict "scan_out gated by test_mode" [expr {[llength $gate_problems] == 0}] \
  "[expr {8 - [llength $gate_problems]}] of 8 gated[expr {[llength $gate_problems] ? ", not $gate_problems" : ""}]"
set off_chain {}
dict for {name clock_name} $scan_domain {
  if {![dict exists $chain_of $name]} {
    lappend off_chain $name
  }
}
verdict "every scan flop on exactly one chain" [expr {[llength $off_chain] == 0 && [llength $repeated] == 0 && [dict size $scan_domain] == $scan_flops}] \
  "[dict size $chain_of] of $scan_flops on chains, [dict size $scan_domain] clocked[expr {[llength $off_chain] ? ", first left off [lindex $off_chain 0]" : ""}][expr {[llength $repeated] ? ", on two chains [lindex $repeated 0]" : ""}]"
verdict "no chain mixes clock domains" [expr {[llength $mixed] == 0 && [dict size $chain_lengths] == 8}] \
  "chains per clock [join [lmap {clock_name lengths} $domain_lengths {format "%s %d" $clock_name [llength $lengths]}] ", "], [dict size $chain_lengths] of 8 traced[expr {[llength $mixed] ? ", mixed: [lindex $mixed 0]" : ""}]"
set unbalanced {}
dict for {clock_name lengths} $domain_lengths {
  set sorted [lsort -integer $lengths]
  if {[lindex $sorted end] - [lindex $sorted 0] > 2} {
    lappend unbalanced "$clock_name [lindex $sorted 0] to [lindex $sorted end]"
  }
}
verdict "chain lengths within 2 of each other in a domain" [expr {[llength $unbalanced] == 0 && [dict size $domain_lengths] > 0}] \
  "[expr {[llength $unbalanced] ? $unbalanced : "[dict size $domain_lengths] domains"}]"

# The shift constraints budget the pclk chain's ports on pclk
set shift_sdc [read [open $::env(PROJECT_ROOT)/constraints/greenshank_eq.shift.sdc]]
set budgeted {}
foreach direction {in out} {
  if {[regexp "set apb_scan_$direction \\\[get_ports \\{scan_$direction\\\[(\\d+)\\\]\\}\\\]" $shift_sdc -> index]} {
    lappend budgeted $index
  }
}
set pclk_chains {}
dict for {index length} $chain_lengths {
  if {[dict exists $chain_clock $index] && [dict get $chain_clock $index] eq "pclk"} {
    lappend pclk_chains $index
  }
}
verdict "pclk chain ports budgeted on pclk in shift" \
  [expr {[llength $pclk_chains] == 1 && [llength $budgeted] == 2 && [lsort -unique $budgeted] eq $pclk_chains}] \
  "pclk chain [expr {[llength $pclk_chains] ? $pclk_chains : "none"}], shift constraints give pclk to scan_in/scan_out [expr {[llength $budgeted] ? [lsort -unique $budgeted] : "none"}]"

# A synchronizer's first stage feeds its second stage and nothing else, and ends no chain
set first_stages 0
set sync_problems {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_flop_masters || ![regexp {/stage1\$} [$inst getName]]} continue
  incr first_stages
  set loads {}
  set net [[$inst findITerm Q] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        dict set loads [[$iterm getInst] getName] 1
      }
    }
    if {[llength [$net getBTerms]]} {
      dict set loads port 1
    }
  }
  if {[dict size $loads] != 1 || [dict exists $loads port]} {
    lappend sync_problems "[$inst getName] feeds [dict size $loads] cells"
  }
  if {$inst in $tails} {
    lappend sync_problems "[$inst getName] ends chain [dict get $chain_of [$inst getName]]"
  }
}
verdict "synchronizer first stages feed only their second stage" \
  [expr {$first_stages > 0 && [llength $sync_problems] == 0}] \
  "$first_stages first stages[expr {[llength $sync_problems] ? ", [lindex $sync_problems 0]" : ""}]"

if {[llength $failures]} {
  puts "FLOORPLAN CHECK FAIL: [join $failures {; }]"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
