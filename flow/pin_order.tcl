# Reader of the pin order file

# Returns one dict per group: group, edge, layer, pitch, from and pins (bus ranges expanded)
proc read_pin_order {path} {
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel

  set groups {}
  set group {}
  set seen {}
  set number 0
  foreach line $lines {
    incr number
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} continue
    set words [regexp -all -inline {\S+} $line]
    set key [lindex $words 0]
    set values [lrange $words 1 end]
    set where "$path:$number"

    switch $key {
      group {
        if {[llength $values] != 1} { error "$where: group takes one name" }
        if {[dict size $group]} { lappend groups $group }
        set group [dict create group [lindex $values 0] pins {}]
      }
      edge - layer - pitch - from {
        if {![dict size $group]} { error "$where: $key before the first group" }
        if {[llength $values] != 1} { error "$where: $key takes one value" }
        dict set group $key [lindex $values 0]
      }
      pins {
        if {![dict size $group]} { error "$where: pins before the first group" }
        foreach word $values {
          if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> bus first last]} {
            set step [expr {$last >= $first ? 1 : -1}]
            for {set bit $first} {$bit != $last + $step} {incr bit $step} {
              dict lappend group pins "$bus\[$bit\]"
            }
          } elseif {[regexp {^\w+(\[\d+\])?$} $word]} {
            dict lappend group pins $word
          } else {
            error "$where: cannot read pin $word"
          }
        }
      }
      default {
        error "$where: unknown keyword $key"
      }
    }
  }
  if {[dict size $group]} { lappend groups $group }

  # Every group complete and consistent, and no pin in two places
  set along {north {west east} south {west east} west {north south} east {north south}}
  set names {}
  foreach group $groups {
    set name [dict get $group group]
    foreach key {edge layer pitch from} {
      if {![dict exists $group $key]} { error "$path: group $name has no $key" }
    }
    set edge [dict get $group edge]
    if {![dict exists $along $edge]} { error "$path: group $name on unknown edge $edge" }
    if {[dict get $group from] ni [dict get $along $edge]} {
      error "$path: group $name on the $edge edge cannot run from [dict get $group from]"
    }
    if {![string is double -strict [dict get $group pitch]] || [dict get $group pitch] <= 0} {
      error "$path: group $name has pitch [dict get $group pitch]"
    }
    if {![llength [dict get $group pins]]} { error "$path: group $name has no pins" }
    if {$name in $names} { error "$path: group $name given twice" }
    lappend names $name
    foreach pin [dict get $group pins] {
      if {[dict exists $seen $pin]} { error "$path: $pin in groups [dict get $seen $pin] and $name" }
      dict set seen $pin $name
    }
  }
  return $groups
}
