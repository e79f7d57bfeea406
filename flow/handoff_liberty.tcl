# Liberty model of the routed block at one corner, in the func mode, from late delays for maximum
# timing or from early delays alone

source [file join [file dirname [info script]] handoff_common.tcl]

set project_root $::env(PROJECT_ROOT)
set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set delays $::env(HANDOFF_DELAYS)
set_thread_count $::env(THREADS)
set work_dir $handoff_dir/work/liberty_${corner}_$delays
file mkdir $work_dir

# write_timing_model ignores set_timing_derate, so the on-chip variation goes into the libraries:
# copies with every cell delay scaled by the late derate for maximum delays and by the early one
# for minimum delays, and into the wires through the SPEF copies of flow/handoff_spef.tcl. The
# model has one clock-to-output table for each arc, from maximum delays, so a second model from
# early delays alone gives the outputs' minimum delays.
set func_sdc $project_root/constraints/greenshank_eq.func.sdc
foreach lib [corner_libraries $corner] {
  foreach side {late early} {
    set copy $work_dir/[file rootname [file tail $lib]]_$side.lib
    exec python3 $project_root/flow/handoff_derate.py --sdc $func_sdc --side $side $lib $copy
    if {$delays eq "late"} {
      read_liberty [expr {$side eq "late" ? "-max" : "-min"}] $copy
    } elseif {$side eq "early"} {
      read_liberty $copy
    }
  }
}

read_db $::env(BUILD_DIR)/9_final.odb
if {$delays eq "late"} {
  read_spef -max $handoff_dir/work/greenshank_eq_${corner}_late.spef
  read_spef -min $handoff_dir/work/greenshank_eq_${corner}_early.spef
} else {
  read_spef $handoff_dir/work/greenshank_eq_${corner}_early.spef
}

# No port drivers or loads: write_timing_model counts the clock port's driver into every arc, and
# writes each output's delay table on top of the port's load, where the chip's load would add to it
set model_sdc $work_dir/greenshank_eq_func_model.sdc
write_sdc_without $func_sdc $model_sdc {set_driving_cell set_load}
set ::clock_tree_built 1
read_sdc $model_sdc
set_timing_derate -early 1.0
set_timing_derate -late 1.0

write_timing_model -library_name greenshank_eq_$corner -cell_name greenshank_eq \
  $handoff_dir/work/greenshank_eq_${corner}_$delays.lib
