# Libraries of one corner and the constraints without the port surroundings, for the hand-off sessions

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# The kit has no SRAM views at -40 C, so the fast corner takes the -55 C ones
proc corner_libraries {corner} {
  global platform_dir sram_dir
  switch $corner {
    slow {
      set cells sg13g2_stdcell_slow_1p08V_125C
      set macros slow_1p08V_125C
    }
    fast {
      set cells sg13g2_stdcell_fast_1p32V_m40C
      set macros fast_1p32V_m55C
    }
    default {
      error "unknown corner $corner"
    }
  }
  return [list $platform_dir/lib/$cells.lib \
    $sram_dir/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$macros.lib \
    $sram_dir/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_$macros.lib]
}

# A mode's constraints without the commands named, which set the ports' surroundings
proc write_sdc_without {source target commands} {
  set out [open $target w]
  foreach line [split [read [open $source]] "\n"] {
    if {[lindex [split [string trim $line]] 0] ni $commands} {
      puts $out $line
    }
  }
  close $out
}
