# Port slacks of the block's Liberty model in a wrapper, for scripts/check_liberty.py

source [file join [file dirname [info script]] port_slacks.tcl]

read_liberty -max $::env(CHECK_MODEL)
read_liberty -min $::env(CHECK_MIN_MODEL)
read_verilog $::env(CHECK_WRAPPER)
link_design greenshank_eq_wrapper
read_sdc $::env(CHECK_SDC)

# The models' arcs already carry the block's derates on cells, so they are not applied again
set_timing_derate -early 1.0
set_timing_derate -late 1.0

write_port_slacks $::env(CHECK_OUT)
puts "model port slacks written to $::env(CHECK_OUT)"
