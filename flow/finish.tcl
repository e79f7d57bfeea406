# Filler cells, supplies and the final database, DEF, netlist and picture
source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 8_2_eco

# Filler cells as the synthesis settings list them, which leave out decap cells
set settings [read [open $project_root/flow/config.mk]]
if {![regexp -line {^export FILL_CELLS = (.+)$} $settings -> fill_cells]} {
  error "flow/config.mk sets no FILL_CELLS"
}
filler_placement $fill_cells
check_placement -verbose

global_connect
check_power_grid -net VDD -error_file $build_dir/reports/9_final_vdd.rpt
check_power_grid -net VSS -error_file $build_dir/reports/9_final_vss.rpt

save_stage 9_final
write_def $build_dir/9_final.def
write_verilog -remove_cells $fill_cells $build_dir/9_final.v

save_image -width 800 $build_dir/9_final.png
