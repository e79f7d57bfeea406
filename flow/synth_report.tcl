# Cells by unit after synthesis, with and without the buffers that ABC inserts
yosys -import

set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set libraries [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $sram/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $sram/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib]
set liberty_args {}
foreach library $libraries {
  read_liberty -lib $library
  lappend liberty_args -liberty $library
}

read_verilog $build/1_2_yosys.v
hierarchy -top greenshank_eq
tee -q -o $build/reports/synth_cells_by_unit.txt stat -top greenshank_eq {*}$liberty_args

delete t:sg13g2_buf_*
tee -q -o $build/reports/synth_cells_by_unit_no_buffers.txt stat -top greenshank_eq {*}$liberty_args
