# Repair steps shared by the routing stages and the ECO
# These procedures may be called from inside other procedures, so they name the stage settings as
# globals (::build_dir and the like) and keep no state of their own.

# Diodes from the antenna repair, with the nets that are kept from repair freed for them
# The pass-through pin nets are dont-touch, and repair_antennas skips such nets. They are freed for
# their diodes and kept again afterwards.
proc repair_antennas_freed {args} {
  set kept_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      lappend kept_nets [$net getName]
    }
  }
  unset_dont_touch [get_nets $kept_nets]
  repair_antennas sg13g2_antennanp {*}$args
  set_dont_touch [get_nets $kept_nets]
  check_placement -verbose
}

# Antennas on detailed routes: up to three rounds of diodes and routing, since a rerouted long net
# can break the rule again. Returns the number of rounds.
proc repair_antennas_routed {prefix route_arguments} {
  set round 0
  while {[check_antennas -report_file $::build_dir/reports/${prefix}_round$round.rpt] && $round < 3} {
    incr round
    repair_antennas_freed -ratio_margin 10
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
    detailed_route_retrying $route_arguments $::build_dir/logs/${prefix}_route$round.log
    global_route_layers
  }
  return $round
}

# Shift-mode constraints for a hold repair
# The tester drives clk and pclk from one source in shift, so the scan ports get hold checks there
# that the functional constraints leave out. read_sdc adds to what is loaded, so the functional
# exceptions and the held scan inputs are cleared first. The caller reads the functional
# constraints again after its repair.
proc read_shift_constraints {} {
  unset_path_exceptions -from [get_clocks pclk] -to [get_clocks clk]
  unset_path_exceptions -from [get_clocks clk] -to [get_clocks pclk]
  unset_path_exceptions -from [get_ports rst_n]
  unset_path_exceptions -from [get_ports presetn]
  unset_case_analysis [get_ports {scan_in[*]}]
  read_sdc $::project_root/constraints/greenshank_eq.shift.sdc
}

# An sg13g2_buf_8 beside the cell of a driver pin, taking over the driver's net
# Both nets of the buffer get placement estimates at once. Without them the timer kept the long net's
# extracted parasitics on the short net between driver and buffer, and read the long net that the
# buffer now drives as bare pins. In r13 the hold repair therefore read three delay cells at their
# old load, and the list writer's info_q[6] missed hold by 0.647 ns after routing. The estimates
# reach the delays only when the caller runs sta::delays_invalid, which is left to the end of its
# loop because each call retimes the whole block.
proc buffer_beside_driver {driver name} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set location [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation]
  set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $driver] \
    -location [list [expr {[lindex $location 0] / $micron}] [expr {[lindex $location 1] / $micron}]] \
    -buffer_name ${name}_buffer -net_name ${name}_net]
  foreach pin [get_pins -of_objects $buffer] {
    est::estimate_parasitic_net [get_nets -of_objects $pin]
  }
  return $buffer
}

# Diodes beside the SRAMs' inputs and beside the gates that the SRAMs drive
# The router reaches an SRAM pin on Metal2 from the pin edge and may climb from there to Metal4 or
# Metal5 before it meets the net's driver. The gate behind the pin then collects every wire on the
# pin's side of that climb, together with the SRAM's own wire to it, and a driver or diode protects
# it only from the layer on which it joins those wires. The antenna checker of the flow judges the
# pin from the SRAM's abstract and does not see this; the strict antenna check on the GDS does
# (make check-antenna-gds). An sg13g2_antennanp beside the pin joins the pin's wires on the lowest
# layers wherever the route climbs, and one beside each gate that an SRAM output drives does the
# same for that gate, whose driver inside the SRAM joins only at the pin.
# An input pin counts as protected when a diode or a driving cell of its net lies within
# $::macro_diode_reach of the pin; a driven gate, when a diode of its net lies that close to the
# gate. New diodes are placed at the pin or gate, PLACED, and left to the caller's legalization.
# Returns the number of diodes added.
set ::macro_diode_reach 40.0
set ::macro_diode_master sg13g2_antennanp

proc macro_diode_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match macro_diode_* [$inst getName]]} {
      incr count
    }
  }
  return $count
}

proc iterm_center {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cells of a net within the reach of a point, as Manhattan distance between cell centre and point
proc net_cell_near {net point reach kind} {
  lassign $point x y
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    switch $kind {
      diode {
        if {[$master getName] ne $::macro_diode_master} continue
      }
      protector {
        if {[$master getName] ne $::macro_diode_master && ![$iterm isOutputSignal]} continue
      }
    }
    lassign [inst_center $inst] cx cy
    if {abs($cx - $x) + abs($cy - $y) <= $reach} {
      return 1
    }
  }
  return 0
}

proc place_macro_diodes {label} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set reach [expr {round($::macro_diode_reach * $micron)}]
  set master [[ord::get_db] findMaster $::macro_diode_master]
  if {$master eq "NULL"} {
    error "no master $::macro_diode_master"
  }
  set diode_pin [$master findMTerm A]
  set number [macro_diode_count]
  set targets {}
  set inputs 0
  set gates 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set outline [$macro getBBox]
    foreach iterm [$macro getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[$iterm isInputSignal] || ([$iterm getIoType] eq "INPUT")} {
        incr inputs
        # at the pin, outside the macro's edge that it lies on
        lassign [iterm_center $iterm] x y
        if {[net_cell_near $net [list $x $y] $reach protector]} continue
        if {$y - [$outline yMin] < [$outline yMax] - $y} {
          set y [expr {[$outline yMin] - 2 * $micron}]
        } else {
          set y [expr {[$outline yMax] + 2 * $micron}]
        }
        lappend targets [list $net $x $y]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set inst [$load getInst]
          if {$inst eq $macro || ![$load isInputSignal]} continue
          if {[[$inst getMaster] getName] eq $::macro_diode_master} continue
          incr gates
          set point [inst_center $inst]
          if {[net_cell_near $net $point $reach diode]} continue
          lappend targets [list $net {*}$point]
        }
      }
    }
  }
  foreach target $targets {
    lassign $target net x y
    while {[$block findInst macro_diode_$number] ne "NULL"} {
      incr number
    }
    set diode [odb::dbInst_create $block $master macro_diode_$number]
    $diode setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
  }
  puts "macro diodes $label: [llength $targets] added for $inputs SRAM input pins and $gates gates driven\
    by SRAM outputs, [macro_diode_count] in all"
  return [llength $targets]
}

# Diodes added on a legal placement and legalized alone, every other cell held where it is
proc place_macro_diodes_legalized {label} {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set added [place_macro_diodes $label]
  if {$added > 0} {
    detailed_placement -max_displacement {1000 400}
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  return $added
}
