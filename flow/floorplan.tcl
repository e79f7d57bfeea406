# Floorplan: outline, tracks, macros by query, keep-outs and pins
source [file join [file dirname [info script]] common.tcl]

load_stage 1_synth

# Buffers from ABC are removed here; placement repair buffers again where the layout needs it
remove_buffers

# Outline, a 3:2 die with the core inset on every side
set core_box [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] -core_area $core_box

# Tracks on the cells' grid, which the platform's tracks miss
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Core geometry in microns
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set site_width 0.48
set row_height 3.78

proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-9) * $pitch}]
}

# Macro placement, core-relative lower-left corner and orientation by role
set roles [macro_roles]
set level_width [expr {double([[[dict get $roles L0] getMaster] getWidth]) / $dbu}]
set level_height [expr {double([[[dict get $roles L0] getMaster] getHeight]) / $dbu}]
set list_height [expr {double([[[dict get $roles C0] getMaster] getHeight]) / $dbu}]

set east_x [snap [expr {$core_width - $level_width}] $site_width]
set middle_x [snap [expr {($core_width - $level_width) / 2}] $site_width]
set row_n1_y [snap [expr {$core_height - $level_height}] $row_height]
set row_n2_y [snap [expr {$row_n1_y - $level_channel - $level_height}] $row_height]
set list_upper_y [snap [expr {$list_height + $list_channel}] $row_height]

# North rows face south, towards the logic; the south row faces north, and the list banks face each other
set placement [dict create \
  L0 [list 0 $row_n1_y R0] \
  L1 [list $east_x $row_n1_y R0] \
  L2 [list 0 $row_n2_y R0] \
  L3 [list $middle_x $row_n2_y R0] \
  L4 [list $east_x $row_n2_y R0] \
  C0 [list 0 0 MX] \
  C1 [list 0 $list_upper_y R0] \
  LLR [list $east_x 0 MX]]

dict for {role spot} $placement {
  lassign $spot x y orientation
  set inst [dict get $roles $role]
  place_macro -macro_name [$inst getName] -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts "macro $role [$inst getName] at ([expr {$core_x + $x}], [expr {$core_y + $y}]) $orientation"
}

# Keep-outs: no rows and a hard blockage within the halo of every macro
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set halo [expr {round($macro_halo * $dbu)}]
dict for {role inst} $roles {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Pins: evenly along one side from a start position, in the given order
proc place_pin_run {names side layer start pitch} {
  global die_width die_height
  set position $start
  foreach name $names {
    switch $side {
      north { set location [list $position $die_height]; set size {0.2 1.0} }
      south { set location [list $position 0]; set size {0.2 1.0} }
      west  { set location [list 0 $position]; set size {1.0 0.2} }
      east  { set location [list $die_width $position]; set size {1.0 0.2} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
  return $position
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}

# North: level stream, centred in the gap of row N1
set level_pins [concat [bus lvl_data 144] lvl_valid lvl_ready]
set north_pitch 2.88
set north_start [snap [expr {$core_x + $core_width / 2 - [llength $level_pins] * $north_pitch / 2}] 0.48]
place_pin_run $level_pins north Metal2 $north_start $north_pitch

# South: LLR stream, centred between the list banks and the LLR buffer
set list_width [expr {double([[[dict get $roles C0] getMaster] getWidth]) / $dbu}]
set llr_pins [concat [bus llr_data 32] llr_valid llr_ready]
set south_centre [expr {$core_x + ($list_width + $east_x) / 2}]
set south_start [snap [expr {$south_centre - [llength $llr_pins] * $north_pitch / 2}] 0.48]
place_pin_run $llr_pins south Metal2 $south_start $north_pitch

# Pass-through on Metal5 across row N2, west in and east out at the same heights
set pass_in_pins [concat [bus pass_in_data 128] pass_in_valid]
set pass_out_pins [concat [bus pass_out_data 128] pass_out_valid]
set band_centre [expr {$core_y + $row_n2_y + ($pass_band_low + $pass_band_high) / 2}]
set pass_start [snap [expr {$band_centre - [llength $pass_in_pins] * $pass_pin_pitch / 2}] 0.42]
place_pin_run $pass_in_pins west Metal5 $pass_start $pass_pin_pitch
place_pin_run $pass_out_pins east Metal5 $pass_start $pass_pin_pitch

# West, below row N2: APB, then clocks and resets, then scan
set west_pitch 3.36
set apb_pins [concat psel penable pwrite [bus paddr 8] [bus pwdata 32] [bus prdata 32] pready pslverr]
set clock_pins {clk rst_n pclk presetn}
set scan_pins [concat test_mode scan_en [bus scan_in 8] [bus scan_out 8]]
set west_pins [concat $apb_pins $clock_pins $scan_pins]
set west_centre [expr {$core_y + $core_height / 2 - 60}]
set west_start [snap [expr {$west_centre - [llength $west_pins] * $west_pitch / 2}] 0.42]
place_pin_run [lreverse $west_pins] west Metal3 $west_start $west_pitch

report_design_area
save_stage 2_floorplan
