# Parasitics of the final layout for the hand-off, one SPEF for each corner, and copies with the
# wire resistance derated for the Liberty models

set project_root $::env(PROJECT_ROOT)
set handoff_dir $::env(HANDOFF_DIR)
set_thread_count $::env(THREADS)
file mkdir $handoff_dir/work

read_db $::env(BUILD_DIR)/9_final.odb
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# The kit's rules hold one nominal model, so OpenRCX gives one corner. The max and min RC corners are
# that extraction with both capacitances scaled by 1.12 and 0.88, as sign-off timing takes them from
# the same rules. adjust_rc factors count from the extraction, not from the last adjustment.
set corner_rc {slow 1.12 fast 0.88}

# write_timing_model ignores set_timing_derate, so the models take the wire derates of the func
# constraints as resistance scaled by them, which scales each wire's delay alike
set func_text [read [open $project_root/constraints/greenshank_eq.func.sdc]]
foreach side {early late} {
  if {![regexp -line "^set_timing_derate -$side -net_delay (\\S+)\$" $func_text -> wire_derate($side)]} {
    error "the func constraints set no $side net derate"
  }
}

foreach {corner rc} $corner_rc {
  adjust_rc -res_factor 1.0 -cc_factor $rc -gndc_factor $rc
  write_spef $handoff_dir/greenshank_eq_$corner.spef
  foreach side {early late} {
    adjust_rc -res_factor $wire_derate($side) -cc_factor $rc -gndc_factor $rc
    write_spef $handoff_dir/work/greenshank_eq_${corner}_$side.spef
  }
}
