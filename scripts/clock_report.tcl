# Clock tree figures: skew and insertion delay from the registers' own clock arrivals at each
# corner, per clock gate too, sinks per tree, fanout of every clock net and clock-pin slew
source [file join [file dirname [info script]] .. flow common.tcl]

set stage $::env(CLOCK_STAGE)
set ::clock_tree_built 1
load_stage $stage

set failures {}
proc fail {message} {
  global failures
  puts "FAIL $message"
  lappend failures $message
}

# Parasitics of the furthest routing the database holds. A routed database is extracted as the ECO
# extracts it: the kit's OpenRCX rules in a session of its own (flow/extract_spef.tcl), max RC at the
# slow corner and min RC at the fast one. Extracted here with the platform's rcx_patterns.rules,
# r11's final database read setup +0.488 ns and at most 64 ps of clock-pin slew at the slow corner;
# extracted as the ECO does, the same database reads -1.460 ns (the ECO's own figure) and 193 ps.
set block [ord::get_db_block]
set clock_wire [[$block findNet clk] getWire]
if {$clock_wire ne "NULL"} {
  set ::env(EXTRACT_DB) $build_dir/$stage.odb
  set ::env(EXTRACT_SPEF) $build_dir/clock_report_$stage
  exec openroad -exit -no_init -no_splash -threads $::env(THREADS) \
    $project_root/flow/extract_spef.tcl > $build_dir/logs/clock_report_${stage}_extract.log 2>@1
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/clock_report_${stage}_$corner.spef
  }
  set parasitics "extracted with the kit's rules, max RC at slow and min RC at fast"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global routes"
} else {
  estimate_parasitics -placement
  set parasitics "placement"
}
puts "database $stage.odb, parasitics from $parasitics"

# Clock network by connectivity, from each clock port through buffers, inverters and clock gates
proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc trace_clock {port} {
  global scan_flop_masters
  set block [ord::get_db_block]
  set registers {}
  set macro_pins {}
  set gates 0
  set tree_cells 0
  set fanout_worst 0
  set fanout_worst_net ""
  set over_limit {}
  set pass_through_gated 0
  set group_of {}
  set queue [list [list [[$block findBTerm $port] getNet] 0 ungated]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net gated group
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set master_name [$master getName]
      set pin [$iterm getMTerm]
      if {[$master isBlock]} {
        lappend macro_pins "[$inst getName]/[$pin getName]"
        dict set group_of [$inst getName] "SRAM clock pins"
      } elseif {[string match sg13g2_slgcp_* $master_name]} {
        incr gates
        foreach next [output_nets $inst] { lappend queue [list $next 1 [$inst getName]] }
      } elseif {$master_name in $scan_flop_masters || [string match sg13g2_*df* $master_name]} {
        if {[$pin getName] ne "CLK"} {
          fail "clock $port reaches [$inst getName]/[$pin getName], not a clock pin"
          continue
        }
        lappend registers "[$inst getName]/CLK"
        dict set group_of [$inst getName] $group
        if {$gated && [string match u_pass_through/* [$inst getName]]} {
          incr pass_through_gated
        }
      } elseif {$master_name eq "sg13g2_antennanp"} {
        # Antenna repair may hang a diode on a clock wire: a load with no output
        continue
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master_name]} {
        incr tree_cells
        foreach next [output_nets $inst] { lappend queue [list $next $gated $group] }
      } else {
        fail "clock $port reaches [$inst getName] ($master_name), which the tree does not expect"
      }
    }
    if {$loads > $fanout_worst} {
      set fanout_worst $loads
      set fanout_worst_net [$net getName]
    }
    if {$loads > 8} {
      lappend over_limit "[$net getName] ($loads)"
    }
  }
  return [dict create registers $registers macro_pins $macro_pins gates $gates tree_cells $tree_cells \
    fanout_worst $fanout_worst fanout_worst_net $fanout_worst_net over_limit $over_limit \
    pass_through_gated $pass_through_gated group_of $group_of]
}

# Arrival of the rising edge at a clock pin, midway between its early and late arrival, in ns.
# The timer keeps one path for each corner, side and exception state; all of them are read.
proc arrival {pin_name clock corner} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock (\S+)\)} [$path tag] -> path_corner path_clock kind]} continue
      if {$path_corner ne $corner || $path_clock ne $clock} continue
      if {$kind ne "prop"} {
        $paths finish
        error "clock $clock is not propagated at $pin_name"
      }
      dict lappend times $side [expr {[$path arrival] * 1e9}]
    }
    $paths finish
  }
  if {![dict exists $times min] || ![dict exists $times max]} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}[dict get $times min]] + [tcl::mathfunc::max {*}[dict get $times max]]) / 2.0}]
}

proc clock_pin_slew {pin_name corner} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set worst 0.0
  foreach edge {rise fall} {
    set text [$vertex slew_scenes_string $edge [sta::find_scenes $corner] max 0 4]
    if {![string is double -strict $text]} {
      error "unread slew '$text' at $pin_name"
    }
    set worst [expr {max($worst, $text)}]
  }
  return $worst
}

# SRAM pins belong to the port named by their prefix (A_DOUT and A_ADDR to A_CLK)
proc port_clock {pin_name} {
  regexp {^([^_]+)_} $pin_name -> port
  return ${port}_CLK
}

proc widen {span class low low_source high high_source} {
  if {[dict exists $span $class]} {
    lassign [dict get $span $class] old_low old_low_source old_high old_high_source
    if {$old_low <= $low} {
      set low $old_low
      set low_source $old_low_source
    }
    if {$old_high >= $high} {
      set high $old_high
      set high_source $old_high_source
    }
  }
  dict set span $class [list $low $low_source $high $high_source]
  return $span
}

# Earliest and latest slow clock arrival of the sources that reach a net through logic, by delay
# class, remembered per net. The two extremes are enough to find the worst pair at any capture pin.
proc source_span {net} {
  global net_span delay_class clock_arrival
  set key [$net getId]
  if {[info exists net_span($key)]} {
    return $net_span($key)
  }
  set net_span($key) {}
  set span {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [$inst getMaster]
    if {[info exists delay_class($name)]} {
      set source $name
      if {[$master isBlock]} {
        set source $name/[port_clock [[$iterm getMTerm] getName]]
      }
      if {![info exists clock_arrival($source)]} {
        fail "no slow clock arrival for $source, which drives [$net getName]"
        continue
      }
      set time $clock_arrival($source)
      set span [widen $span $delay_class($name) $time $source $time $source]
      continue
    }
    if {[$master isSequential] || [$master isBlock]} continue
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      dict for {class range} [source_span [$input getNet]] {
        set span [widen $span $class {*}$range]
      }
    }
  }
  set net_span($key) $span
  return $span
}

# Registers that talk must see at most this skew at the slow corner, either way. The survivor banks
# are clocked late on purpose (the clock tree stage's useful skew). Their offset over the rest of the
# level loop is measured below, as the mean slow arrival of the bank registers less that of the other
# loop registers, and a pair between a bank register and a register outside the banks is judged on
# its skew less that offset, signed.
set talk_skew_limit 0.3
set deliberate_delays {*u_bank_gate*}

# A clock-path slew limit in the constraints, if they set one
set sdc_text [read [open $func_sdc]]
set slew_limit ""
foreach line [split $sdc_text "\n"] {
  if {[regexp {^\s*set_max_transition\s} $line] && [string match *-clock_path* $line]} {
    regexp {\s(\d+(\.\d+)?)\s} $line -> slew_limit
  }
}

report_worst_slack -max -digits 3
foreach clock {clk pclk} {
  set tree [trace_clock $clock]
  set registers [dict get $tree registers]
  set macro_pins [dict get $tree macro_pins]
  puts ""
  puts "clock $clock: [llength $registers] registers, [llength $macro_pins] SRAM clock pins,\
    [dict get $tree gates] clock gates, [dict get $tree tree_cells] buffers and inverters"
  puts "  largest fanout [dict get $tree fanout_worst] on [dict get $tree fanout_worst_net]"
  if {[llength $registers] == 0} {
    fail "clock $clock reaches no register"
    continue
  }
  if {[llength [dict get $tree over_limit]]} {
    fail "clock $clock: [llength [dict get $tree over_limit]] nets over a fanout of 8, first\
      [lindex [dict get $tree over_limit] 0]"
  }
  if {[dict get $tree pass_through_gated]} {
    fail "clock $clock: [dict get $tree pass_through_gated] pass-through registers behind a clock gate"
  }

  set group_of [dict get $tree group_of]
  set group_times {}
  array unset clock_arrival
  foreach corner {slow fast} {
    set times {}
    foreach pin $registers {
      set time [arrival $pin $clock $corner]
      if {$time eq ""} {
        fail "no $corner arrival of $clock at $pin"
        continue
      }
      lappend times $time
      dict lappend group_times $corner,[dict get $group_of [file dirname $pin]] $time
      if {$corner eq "slow"} {
        set clock_arrival([file dirname $pin]) $time
      }
    }
    if {![llength $times]} continue
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[::tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "  %-4s registers: insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
      $corner $low $high $mean [expr {$high - $low}]]

    if {[llength $macro_pins]} {
      set macro_times {}
      foreach pin $macro_pins {
        set time [arrival $pin $clock $corner]
        if {$time eq ""} {
          fail "no $corner arrival of $clock at $pin"
          continue
        }
        lappend macro_times $time
        dict lappend group_times "$corner,SRAM clock pins" $time
        if {$corner eq "slow"} {
          set clock_arrival($pin) $time
        }
      }
      if {[llength $macro_times]} {
        puts [format "  %-4s SRAM clock pins: %.3f to %.3f ns" $corner \
          [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]]
      }
    }

    set slew_worst 0.0
    set slew_pin ""
    foreach pin [concat $registers $macro_pins] {
      set slew [clock_pin_slew $pin $corner]
      if {$slew > $slew_worst} {
        set slew_worst $slew
        set slew_pin $pin
      }
    }
    puts [format "  %-4s clock-pin slew at most %.3f ns (%s)" $corner $slew_worst $slew_pin]
    if {$slew_limit ne "" && $slew_worst > $slew_limit} {
      fail "clock $clock at $corner: clock-pin slew $slew_worst ns over the constraints' $slew_limit ns"
    }
  }

  # Groups: the registers behind each clock gate, the ungated registers and the SRAM clock pins
  puts [format "  %-64s %6s %16s %16s" group sinks "slow mean/skew" "fast mean/skew"]
  foreach group [lsort -dictionary [lsort -unique [dict values $group_of]]] {
    set line [format "  %-64s %6d" $group [llength [dict get $group_times slow,$group]]]
    foreach corner {slow fast} {
      set times [dict get $group_times $corner,$group]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      append line [format " %8.3f %7.3f" [expr {[::tcl::mathop::+ {*}$times] / [llength $times]}] \
        [expr {$high - $low}]]
    }
    puts $line
  }

  # Offset of each deliberately delayed class of registers, measured below for the banks
  set delay_offset [dict create "" 0.0]
  foreach pattern $deliberate_delays {
    dict set delay_offset $pattern 0.0
  }

  # Level loop by class of clock gate (every lane's E1 together, and so on). The banks are held
  # apart from the rest of the loop because their deliberate delay is not skew.
  if {$clock eq "clk"} {
    puts [format "  %-24s %6s %5s %28s %28s" "level loop class" sinks gates \
      "slow mean/skew/gate means" "fast mean/skew/gate means"]
    set loop_times {}
    foreach pattern $loop_gates {
      set class_groups [lsearch -all -inline [lsort -unique [dict values $group_of]] $pattern]
      if {![llength $class_groups]} {
        fail "clock $clock: no clock gate of the level loop matches $pattern"
        continue
      }
      set line [format "  %-24s" [string trim $pattern *]]
      foreach corner {slow fast} {
        set times {}
        set means {}
        foreach group $class_groups {
          set part loop
          foreach delay_pattern $deliberate_delays {
            if {[string match $delay_pattern $group]} {
              set part delayed
            }
          }
          set group_list [dict get $group_times $corner,$group]
          lappend times {*}$group_list
          lappend means [expr {[::tcl::mathop::+ {*}$group_list] / [llength $group_list]}]
          foreach time $group_list {
            dict lappend loop_times $corner,$part [list $time $group]
          }
        }
        if {$corner eq "slow"} {
          append line [format " %6d %5d" [llength $times] [llength $class_groups]]
        }
        append line [format " %8.3f %6.3f %12.3f" [expr {[::tcl::mathop::+ {*}$times] / [llength $times]}] \
          [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] \
          [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]
      }
      puts $line
    }

    # Skew limit at slow for the loop and for the banks on their own (specification, "Clock tree")
    set loop_skew_limit 0.15
    foreach corner {slow fast} {
      set parts {}
      set misses {}
      foreach part {loop delayed} label {"registers without the banks" "bank registers"} {
        if {![dict exists $loop_times $corner,$part]} {
          fail "clock $clock: no $corner arrival in the level loop's $label"
          continue
        }
        set entries [lsort -real -index 0 [dict get $loop_times $corner,$part]]
        set times {}
        foreach entry $entries {
          lappend times [lindex $entry 0]
        }
        set skew [expr {[lindex $times end] - [lindex $times 0]}]
        lappend parts [format "%d %s, mean %.3f ns, skew %.3f ns" [llength $times] $label \
          [expr {[::tcl::mathop::+ {*}$times] / [llength $times]}] $skew]
        if {$corner eq "slow" && $skew > $loop_skew_limit} {
          lappend misses [format "clock %s: level loop %s see %.3f ns of skew at slow, over %.3f ns\
            (earliest %.3f ns behind %s, latest %.3f ns behind %s)" $clock $label $skew $loop_skew_limit \
            [lindex $times 0] [lindex $entries 0 1] [lindex $times end] [lindex $entries end 1]]
        }
      }
      set line [format "  %-4s level loop: %s" $corner [join $parts "; "]]
      if {$corner eq "slow"} {
        append line [format " (limit %.3f ns)" $loop_skew_limit]
      }
      puts $line
      foreach miss $misses {
        fail $miss
      }
    }

    # The banks' offset: mean slow arrival of the bank registers less that of the other loop registers
    if {[dict exists $loop_times slow,loop] && [dict exists $loop_times slow,delayed]} {
      set means {}
      foreach part {loop delayed} {
        set times [lmap entry [dict get $loop_times slow,$part] {lindex $entry 0}]
        lappend means [expr {[::tcl::mathop::+ {*}$times] / [llength $times]}]
      }
      set offset [expr {[lindex $means 1] - [lindex $means 0]}]
      dict set delay_offset [lindex $deliberate_delays 0] $offset
      puts [format "  banks' clock offset at slow: %.3f ns over the rest of the level loop (%.3f against %.3f ns);\
        pairs across it are judged on their skew less it" $offset [lindex $means 1] [lindex $means 0]]
    } else {
      fail "clock $clock: the banks' offset cannot be measured"
    }
  }

  # Skew between registers that talk, from each register D pin and SRAM input back through logic
  array unset delay_class
  dict for {name group} $group_of {
    set delay_class($name) ""
    foreach pattern $deliberate_delays {
      if {[string match $pattern $group]} {
        set delay_class($name) $pattern
      }
    }
  }
  array unset net_span
  set block [ord::get_db_block]
  set captures 0
  set worst_pairs {}
  dict for {name group} $group_of {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin_name [[$iterm getMTerm] getName]
      if {[[$iterm getNet] getSigType] eq "CLOCK" || [string match *CLK $pin_name]} continue
      set capture $name
      if {$group eq "SRAM clock pins"} {
        set capture $name/[port_clock $pin_name]
      } elseif {$pin_name ne "D"} {
        continue
      }
      set span [source_span [$iterm getNet]]
      if {![dict size $span]} continue
      if {![info exists clock_arrival($capture)]} {
        fail "no slow clock arrival for $capture, which captures $name/$pin_name"
        continue
      }
      incr captures
      set capture_time $clock_arrival($capture)
      set worst ""
      dict for {class range} $span {
        lassign $range low low_source high high_source
        set intended [expr {[dict get $delay_offset $delay_class($name)] - [dict get $delay_offset $class]}]
        foreach {time source} [list $low $low_source $high $high_source] {
          set skew [expr {$capture_time - $time - $intended}]
          set entry [list [expr {abs($skew) - $talk_skew_limit}] $skew $source $time $name/$pin_name $capture_time $group]
          if {$worst eq "" || [lindex $entry 0] > [lindex $worst 0]} {
            set worst $entry
          }
        }
      }
      lappend worst_pairs $worst
    }
  }

  set worst_pairs [lsort -real -decreasing -index 0 $worst_pairs]
  set over 0
  foreach entry $worst_pairs {
    if {[lindex $entry 0] > 0.0} {
      incr over
    }
  }
  puts "  talking pairs at slow: $captures register D pins and SRAM inputs reached from registers,\
    $over over their limit of $talk_skew_limit ns either way (capture less source, less the banks' offset\
    where one side is a bank register), the widest:"
  foreach entry [lrange $worst_pairs 0 4] {
    lassign $entry excess skew source source_time capture capture_time
    puts [format "    %.3f ns (%+.3f) %s at %.3f ns -> %s at %.3f ns" \
      $skew $excess $source $source_time $capture $capture_time]
  }
  # Capture pins over their limit by the clock group of the capturing register
  set over_by_group {}
  foreach entry $worst_pairs {
    if {[lindex $entry 0] > 0.0} {
      dict incr over_by_group [lindex $entry 6]
    }
  }
  foreach {group count} [lsort -stride 2 -index 1 -integer -decreasing $over_by_group] {
    puts [format "    %5d over in %s" $count $group]
  }
  if {$over} {
    lassign [lindex $worst_pairs 0] excess skew source source_time capture
    fail [format "clock %s: %d capture pins see more skew than their limit at slow from a register that\
      talks to them, widest %.3f ns (%s -> %s)" $clock $over $skew $source $capture]
  }
}
if {$slew_limit eq ""} {
  puts "\nthe constraints set no clock-path slew limit"
}

if {[llength $failures]} {
  puts "\nclock report: [llength $failures] failures"
  exit 1
}
puts "\nclock report: pass"
