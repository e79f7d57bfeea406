# Scan: every flop becomes a scan flop before the power grid, since scan_replace crashes on this kit once the grid is built
source [file join [file dirname [info script]] common.tcl]

load_stage 2_floorplan

# Chains stay within a clock domain; they are stitched by location after global placement
set_dft_config -max_chains 8 -clock_mixing no_mix \
  -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern "scan_in\[{}\]" \
  -scan_out_name_pattern "scan_out\[{}\]"
report_dft_config
scan_replace

# Until the chains are stitched, every scan enable follows scan_en and every scan input is held low
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set scan_data [odb::dbNet_create $block scan_data_low]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_data_tie]
[$tie findITerm L_LO] connect $scan_data
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_flop_masters} continue
  foreach {pin net} [list SCE $scan_enable SCD $scan_data] {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
      $iterm connect $net
    }
  }
}

# Every register must now be a scan flop
set plain {}
foreach register [all_registers -cells] {
  set master [get_property $register ref_name]
  if {[[[ord::get_db] findMaster $master] isBlock]} continue
  if {$master in $scan_flop_masters || [string match sg13g2_slgcp_* $master]} continue
  lappend plain "[get_full_name $register] ($master)"
}
if {[llength $plain]} {
  error "[llength $plain] registers are not scan flops after scan_replace, first: [lindex $plain 0]"
}

save_stage 3_scan
