# Setup and hold slack of every signal port of the flat routed block at one corner, under one SDC,
# for scripts/check_handoff_sdc.py

source [file join [file dirname [info script]] .. flow handoff_common.tcl]

set corner $::env(CHECK_CORNER)
set_thread_count $::env(THREADS)

foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
read_spef $::env(CHECK_SPEF)

# The block's own SDC drives its ports with a cell; the hand-off SDC leaves that to the chip
set sdc $::env(CHECK_SDC)
if {$::env(CHECK_UNDRIVE) eq "1"} {
  set sdc [file join $::env(CHECK_DIR) [file rootname [file tail $sdc]]_undriven.sdc]
  write_sdc_without $::env(CHECK_SDC) $sdc set_driving_cell
}
set ::clock_tree_built 1
read_sdc $sdc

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
  puts $out "$name [get_property $port slack_max] [get_property $port slack_min]"
}
close $out
puts "port slacks under $::env(CHECK_SDC) written to $::env(CHECK_OUT)"
