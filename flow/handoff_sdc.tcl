# The SDC of one mode at one corner as the chip reads it: ports and clocks only, with the delays
# that the block counts from a reference register counted from the clock ports

source [file join [file dirname [info script]] handoff_common.tcl]

set project_root $::env(PROJECT_ROOT)
set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set_thread_count $::env(THREADS)
file mkdir $handoff_dir/work

# One corner in the session, so that the arrivals are that corner's alone
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/9_final.odb
read_spef $handoff_dir/greenshank_eq_$corner.spef

set undriven_sdc $handoff_dir/work/greenshank_eq_${mode}_undriven.sdc
# The chip drives the ports with its own cells
write_sdc_without $project_root/constraints/greenshank_eq.$mode.sdc $undriven_sdc set_driving_cell
set ::clock_tree_built 1
read_sdc $undriven_sdc

report_wns
report_tns
report_worst_slack -min

# Delays that count from a reference register's clock pin get that pin's arrival at this corner
# added (inputs) or taken off (outputs)
set written_sdc $handoff_dir/work/greenshank_eq_${mode}_$corner.written.sdc
write_sdc -no_timestamp $written_sdc

proc reference_arrival {pin_name min_max} {
  set arrival [get_property [get_pins $pin_name] arrival_${min_max}_rise]
  if {![string is double -strict $arrival]} {
    error "no $min_max clock arrival at $pin_name"
  }
  return $arrival
}

set delay_pattern {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$}
set resolved_keys {}
set ports_of [dict create]
set plain_lines {}
set in_exception 0
set continued 0
foreach line [split [read [open $written_sdc]] "\n"] {
  # Timing exceptions may name the block's inner pins (in shift, the hold exception at the handshake
  # D pins). They are kept as written, for a chip that times the block's netlist flat; any other
  # command on an inner object stops the stage.
  if {[regexp {^(set_false_path|set_multicycle_path|set_max_delay|set_min_delay)( |$)} $line]} {
    set in_exception 1
  } elseif {!$continued} {
    set in_exception 0
  }
  set continued [string match {*\\} $line]
  # The reader sets the block's scope itself, so current_design is left out
  if {$line eq "" || [string match "#*" $line] || [string match "current_design *" $line]} {
    continue
  }
  if {[string match "*-reference_pin*" $line]} {
    if {![regexp $delay_pattern $line -> command value options reference port]} {
      error "unexpected reference pin form: $line"
    }
    set sides {}
    foreach side {min max} {
      if {[regexp "(^| )-${side}( |\$)" $options]} {
        lappend sides $side
      }
    }
    if {![llength $sides]} {
      set sides {min max}
    }
    foreach side $sides {
      set arrival [reference_arrival $reference $side]
      set resolved [expr {$command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
      set rest [string map {"-min " "" "-max " ""} "$options "]
      set key [format "%s %.4f %s-%s" $command $resolved $rest $side]
      if {![dict exists $ports_of $key]} {
        lappend resolved_keys $key
      }
      dict lappend ports_of $key $port
    }
    continue
  }
  if {[regexp {get_(pins|cells|nets)} $line] && !$in_exception} {
    error "written SDC names an inner object outside a timing exception: $line"
  }
  lappend plain_lines $line
}

# Commands on single ports are gathered into one command for each setting
set port_pattern {^(.*) \[get_ports \{([^ \}]+)\}\]$}
set commands {}
set continued 0
foreach line $plain_lines {
  if {!$continued && [regexp $port_pattern $line -> key port]} {
    if {![dict exists $ports_of $key]} {
      lappend commands $key
    }
    dict lappend ports_of $key $port
  } else {
    lappend commands $line
  }
  set continued [string match {*\\} $line]
}
lappend commands {*}$resolved_keys

set chip_sdc $handoff_dir/greenshank_eq_${mode}_$corner.sdc
set out [open $chip_sdc w]
puts $out "# Greenshank-EQ $mode constraints at the $corner corner, written by flow/handoff_sdc.tcl from"
puts $out "# constraints/greenshank_eq.$mode.sdc on the final layout. Port delays count from the clock ports"
puts $out "# and include the clock arrival at the block's reference register at this corner. Ports have no driving cell."
foreach key $commands {
  if {[dict exists $ports_of $key]} {
    puts $out "$key \[get_ports {[join [lsort -dictionary [dict get $ports_of $key]] { }]}\]"
  } else {
    puts $out $key
  }
}
close $out
puts "wrote $chip_sdc"
