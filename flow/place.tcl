# Placement: timing-driven global placement, electrical repair and detailed placement
source [file join [file dirname [info script]] common.tcl]

load_stage 4_pdn

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.3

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
check_placement -verbose

# New cells get their supplies; every supply pin must reach the grid
global_connect
check_power_grid -net VDD -error_file $build_dir/reports/5_place_vdd.rpt
check_power_grid -net VSS -error_file $build_dir/reports/5_place_vss.rpt

save_stage 5_place
