# Timing ECO, a later pass: the pass before is timed on the extraction of its saved database, and
# while passes gain, setup and hold are repaired on that extraction and the touched nets routed again
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] route_layers.tcl]
source [file join [file dirname [info script]] route_retry.tcl]
source [file join [file dirname [info script]] route_repair.tcl]
source [file join [file dirname [info script]] parasitics.tcl]
source [file join [file dirname [info script]] eco_steps.tcl]
source [file join [file dirname [info script]] talk_skew.tcl]
source [file join [file dirname [info script]] loop_clock.tcl]
source [file join [file dirname [info script]] eco_clock.tcl]

set pass $::env(ECO_PASS)
set previous [expr {$pass - 1}]
# At most four passes. In run r22 the third pass still gained 0.063 ns and stopped at the limit of
# three with one endpoint at -0.020 ns; a fourth pass on its database, at 4 threads, resized one cell
# and read +0.023 ns on its extraction.
set max_passes 4
if {$pass < 2 || $pass > $max_passes + 1} {
  error "ECO pass $pass is outside 2 to [expr {$max_passes + 1}]"
}

set ::clock_tree_built 1
load_stage 8_2_eco_pass$previous
set_corner_rc
global_route_layers

# Figures of the pass before
set name 8_2_eco_pass$previous
extract $build_dir/$name.odb $name
set earlier [expr {$previous == 1 ? "8_2_eco_before" : "8_2_eco_pass[expr {$previous - 1}]"}]
set setup_before [reported_setup $build_dir/reports/$earlier.rpt]
set cells [string trim [exec cat $build_dir/reports/${name}_cells.rpt]]
set routed [expr {[file exists $build_dir/${name}_failed.odb] ? "in a second session" : "in its own session"}]
set figures [report_eco_timing $build_dir/reports/$name.rpt [list \
  "ECO pass $previous, $name.odb extracted, routed $routed" $cells \
  [format "slow corner setup before the pass: %.3f ns" $setup_before]]]
set gain [expr {[dict get $figures slow_setup] - $setup_before}]
set summary [format "ECO pass %d: slow setup %.3f ns (%+.3f ns), TNS %.3f ns, %d failing; hold %.3f ns slow,\
  %.3f ns fast, %d failing; %s; %d electrical violators; routed %s" $previous \
  [dict get $figures slow_setup] $gain [dict get $figures setup_tns] [dict get $figures setup_failing] \
  [dict get $figures slow_hold] [dict get $figures fast_hold] [dict get $figures hold_failing] $cells \
  [dict get $figures electrical] $routed]
puts $summary
set channel [open $build_dir/reports/8_2_eco_passes.rpt [expr {$previous == 1 ? "w" : "a"}]]
puts $channel $summary

# Passes go on while one gains 10 ps of setup slack at the slow corner. A later pass that lost slack
# is dropped for the pass before it.
if {$pass > $max_passes || $gain < 0.010} {
  set kept $previous
  if {$gain < 0 && $previous > 1} {
    set kept [expr {$previous - 1}]
  }
  file copy -force $build_dir/8_2_eco_pass$kept.odb $build_dir/8_2_eco.odb
  puts $channel "pass $kept kept as 8_2_eco.odb"
  close $channel
  puts "ECO: pass $kept kept as 8_2_eco.odb"
  exit
}
close $channel

# Repair on the extraction, with every existing cell held in place
# With the estimate source set, the nets that the repairs make are estimated from placement as they
# go, and the others keep the extraction. Setup is repaired by sizing alone. Pins are not swapped
# here: on r20's antenna database a third pass with 13 pin swaps ended its repair at +0.022 ns, and
# its extraction read -0.251 ns (-0.386 ns with the swapped nets routed again) on the sorter path
# from child_largest[0] to e1_history[123], which runs through four of the swapped pins. The same
# pass by sizing alone ended at -0.045 ns.
set before [cell_connections]
hold_cells_for_repair

# Loop registers past the window on the first pass's routes (flow/eco_clock.tcl)
set ::talk_loose_buffers {}
set ::talk_changed_nets {}
if {$pass == 2} {
  set trimmed [trim_late_loop_delays eco_loop_delay 0.12 0.01 {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}]
  puts "ECO pass 2: $trimmed loop delay buffers sized again or passed"
}

est::set_parasitics_src placement
repair_timing -setup -setup_margin 0.02 -skip_last_gasp -skip_buffering -skip_buffer_removal -skip_gate_cloning \
  -skip_pin_swap
repair_timing -hold -hold_margin 0.03

# Hold and removal in shift
read_shift_constraints
repair_timing -hold -hold_margin 0.03
read_sdc $func_sdc

# Only new and resized cells move
route_touched_cells $pass $before $::talk_changed_nets
puts "ECO pass $pass: [delete_loose_buffers] delay buffers left without connections deleted"
detail_route_pass $pass
