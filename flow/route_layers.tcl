# Global-route capacity, set in every stage that routes globally
# Crowding Metal2 slows detailed routing most on this kit, so the lower layers keep the larger
# reserve. Metal4 and Metal5 carry the broadcast, the stall fanout and the pass-through band.
# The global router closes the top routing layer over a BLOCK instance whose obstructions reach the
# layer just below, so with Metal5 on top the SRAMs' Metal4 obstructions would close the
# pass-through band over row N2. TopMetal1 is given to the router as the top layer with no capacity,
# so that Metal5 over the SRAMs loses only the straps. Metal2 to Metal4 stay closed there by the
# SRAMs' own obstructions, and their pins are reached from the pin edge.
proc global_route_layers {} {
  global min_routing_layer max_routing_layer supply_pin_layer pass_band_low pass_band_high
  set_routing_layers -signal $min_routing_layer-$supply_pin_layer
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment $supply_pin_layer 1.0

  # The router also halves Metal5 in every gcell over the SRAMs where a Metal4 obstruction crosses a
  # gcell edge, since a wide TopVia1 could land on Metal5 there, which leaves 8 of 17 tracks. The
  # band has no straps and so no TopVia1. Its pins at 0.84 um put up to 9 wires in a gcell row, and
  # they cannot change rows over the SRAMs, where Metal4 is closed. Metal5 is therefore raised by 40%
  # (8 to 11 tracks over the SRAMs; at 20% nine gcells over L4 overflowed, at 25% two), and outside
  # the band a region adjustment of 0.3 takes it back to the 14 tracks of an adjustment of 0.15.
  set_global_routing_layer_adjustment Metal5 -0.4
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_left [expr {double([$core xMin]) / $dbu}]
  set core_right [expr {double([$core xMax]) / $dbu}]
  set core_bottom [expr {double([$core yMin]) / $dbu}]
  set core_top [expr {double([$core yMax]) / $dbu}]
  set row_n2_y [expr {double([[[dict get [macro_roles] L2] getBBox] yMin]) / $dbu}]
  set_global_routing_region_adjustment [list $core_left $core_bottom $core_right [expr {$row_n2_y + $pass_band_low}]] \
    -layer Metal5 -adjustment 0.3
  set_global_routing_region_adjustment [list $core_left [expr {$row_n2_y + $pass_band_high}] $core_right $core_top] \
    -layer Metal5 -adjustment 0.3
}
