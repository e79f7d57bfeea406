# Port slacks of the flat routed block at one corner, for scripts/check_liberty.py

source [file join [file dirname [info script]] .. flow handoff_common.tcl]

set project_root $::env(PROJECT_ROOT)
set corner $::env(CHECK_CORNER)
set work_dir $::env(CHECK_DIR)
set_thread_count $::env(THREADS)
file mkdir $work_dir

foreach lib [corner_libraries $corner] {
  read_liberty $lib
}

read_db $::env(CHECK_DB)
read_spef $::env(CHECK_SPEF)

# The block's own func constraints, reference registers and all, without the port drivers that
# the models leave out
set undriven_sdc $work_dir/func_undriven.sdc
write_sdc_without $project_root/constraints/greenshank_eq.func.sdc $undriven_sdc set_driving_cell
set ::clock_tree_built 1
read_sdc $undriven_sdc

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set out [open $::env(CHECK_OUT) w]
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  # An input that nothing reads has no timing, though OpenSTA gives its port a slack
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    puts $out "$name INF INF"
    continue
  }
  puts $out "$name [get_property $port slack_max] [get_property $port slack_min]"
}
close $out
puts "flat port slacks written to $::env(CHECK_OUT)"
