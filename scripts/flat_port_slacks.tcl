# Port slacks of the flat routed block at one corner under one SDC, for scripts/check_liberty.py
# and scripts/check_handoff_sdc.py. CHECK_UNDRIVE=1 leaves the SDC's set_driving_cell commands out
# (the block's own SDC drives its ports; the models and the hand-off SDC leave that to the chip).
# CHECK_UNREAD_UNTIMED=1 writes inputs that nothing reads as untimed.

source [file join [file dirname [info script]] .. flow handoff_common.tcl]
source [file join [file dirname [info script]] port_slacks.tcl]

set corner $::env(CHECK_CORNER)
set work_dir $::env(CHECK_DIR)
set_thread_count $::env(THREADS)
file mkdir $work_dir

foreach lib [corner_libraries $corner] {
  read_liberty $lib
}

read_db $::env(CHECK_DB)
read_spef $::env(CHECK_SPEF)

set sdc $::env(CHECK_SDC)
if {$::env(CHECK_UNDRIVE) eq "1"} {
  set sdc $work_dir/[file rootname [file tail $sdc]]_undriven.sdc
  write_sdc_without $::env(CHECK_SDC) $sdc set_driving_cell
}
set ::clock_tree_built 1
read_sdc $sdc

# An input that nothing reads has no timing, though OpenSTA gives its port a slack
proc unread_input {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  return [expr {$net eq "NULL" || [llength [$net getITerms]] == 0}]
}
write_port_slacks $::env(CHECK_OUT) [expr {$::env(CHECK_UNREAD_UNTIMED) eq "1" ? "unread_input" : ""}]
puts "flat port slacks under $::env(CHECK_SDC) written to $::env(CHECK_OUT)"
