# Placement: timing-driven global placement, electrical repair and detailed placement
source [file join [file dirname [info script]] common.tcl]

load_stage 4_pdn

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.3

# Pass-through registers at the mouths of row N2's gaps, the first stage in the west gap and the
# second in the east gap, so that each Metal5 span over a macro starts at a register. They are
# placed in rows from the top of the gap and locked before global placement.
proc place_in_gap {pattern left right} {
  global macro_halo
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($macro_halo * $dbu)}]
  set x0 [expr {[[$left getBBox] xMax] + $halo}]
  set x1 [expr {[[$right getBBox] xMin] - $halo}]
  set top [[$right getBBox] yMax]
  set bottom [[$right getBBox] yMin]
  set named {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend named [list [$inst getName] $inst]
    }
  }
  set members {}
  foreach pair [lsort -dictionary -index 0 $named] {
    lappend members [lindex $pair 1]
  }
  if {[llength $members] != 129} {
    error "$pattern matches [llength $members] pass-through registers, expected 129"
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMin] >= $bottom && [$box yMax] <= $top} {
      set site [$row getSpacing]
      set start [expr {max($x0, [$box xMin])}]
      set start [expr {$start + ($site - ($start - [$box xMin]) % $site) % $site}]
      lappend rows [list [$box yMin] $row $start [expr {min($x1, [$box xMax])}]]
    }
  }
  if {[llength $rows] == 0} {
    error "no placement rows in the gap beside [$left getName]"
  }
  set rows [lsort -integer -decreasing -index 0 $rows]
  set row_index 0
  lassign [lindex $rows 0] y row x end
  foreach inst $members {
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $end} {
      incr row_index
      if {$row_index >= [llength $rows]} {
        error "the gap beside [$left getName] has no room for the pass-through registers"
      }
      lassign [lindex $rows $row_index] y row x end
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    set x [expr {$x + $width}]
  }
  puts "$pattern: 129 registers in [expr {$row_index + 1}] rows beside [$left getName]"
}
set roles [macro_roles]
place_in_gap "*u_pass_through*stage1*" [dict get $roles L2] [dict get $roles L3]
place_in_gap "*u_pass_through*out_*" [dict get $roles L3] [dict get $roles L4]

# Global placement
global_placement -timing_driven -routability_driven -density 0.70

# Electrical repair and tie cells next to their loads
# The scan enable and test mode are constants in the functional constraints, and repair_design leaves
# constant nets alone; they are freed here so that their fanout trees get buffered too. Timing is
# reported from a fresh session with the constraints as written.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

# Detailed placement; cells crowded into the channels beside the macros may need to travel to a legal site
detailed_placement -max_displacement {1000 400}
optimize_mirroring

# Setup repair on the legal placement, then legalize what it added or resized
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -max_passes 10000
detailed_placement -max_displacement {1000 400}
check_placement -verbose

# New cells get their supplies; every supply pin must reach the grid
global_connect
check_power_grid -net VDD -error_file $build_dir/reports/5_place_vdd.rpt
check_power_grid -net VSS -error_file $build_dir/reports/5_place_vss.rpt

save_stage 5_place
