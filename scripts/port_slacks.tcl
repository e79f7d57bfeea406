# Writes the setup and hold slack of every port but the clocks' own, one line a port:
# "name setup_ns hold_ns" (read by scripts/port_slack_table.py). A port for which the optional
# command prefix untimed returns 1 is written as untimed (INF INF).
proc write_port_slacks {path {untimed {}}} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set out [open $path w]
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    if {[llength $untimed] && [{*}$untimed $name]} {
      puts $out "$name INF INF"
      continue
    }
    puts $out "$name [get_property $port slack_max] [get_property $port slack_min]"
  }
  close $out
}
