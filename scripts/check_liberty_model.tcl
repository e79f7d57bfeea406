# Port slacks of the block's Liberty model in a wrapper, for scripts/check_liberty.py

read_liberty -max $::env(CHECK_MODEL)
read_liberty -min $::env(CHECK_MIN_MODEL)
read_verilog $::env(CHECK_WRAPPER)
link_design greenshank_eq_wrapper
read_sdc $::env(CHECK_SDC)

# The models' arcs already carry the block's derates on cells, so they are not applied again
set_timing_derate -early 1.0
set_timing_derate -late 1.0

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
puts "model port slacks written to $::env(CHECK_OUT)"
