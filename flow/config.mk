# ORFS synthesis settings for greenshank_eq on IHP SG13G2

export DESIGN_NAME = greenshank_eq
export DESIGN_NICKNAME = greenshank_eq
export PLATFORM = ihp-sg13g2

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export VERILOG_FILES ?= $(PROJECT_ROOT)/rtl/eq_pkg.sv \
  $(filter-out $(PROJECT_ROOT)/rtl/eq_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/greenshank_eq.func.sdc

# SystemVerilog with a package, so the slang frontend reads every file at once
export SYNTH_HDL_FRONTEND = slang

# Units stay modules, so cells can be counted by unit and equal registers in different lanes are not merged
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Any value here keeps the flow's Kogge-Stone carry map out, and Yosys then uses its own Brent-Kung
# carries. Booth recoding itself changes nothing on this RTL. We keep Brent-Kung for area, because
# Kogge-Stone took 10,172 more logic cells and 4.5% more cell area for 0.4 to 1.0 ns of slack in
# stages E1 to S1 and 0.03 ns in S2 (run synthesis_settings).
export SYNTH_OPERATIONS_ARGS = -booth

# The flow's area script maps for delay against the clock period. It is kept for timing and area,
# since the default script left S1 with 0.168 ns of slack against 1.588 and took 8.5% more cell
# area (run synthesis_settings).
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695
export REMOVE_ABC_BUFFERS = 1

# Macros: five level-buffer banks and the LLR buffer (2P 512x32), two list-buffer banks (1P 64x64)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Map at the slow corner, where setup is signed off; later stages load both corners
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# The platform already bars the clock-gate cells from mapping and sg13g2_dfrbp_2;
# Q_N flops are barred too, so every register maps to sg13g2_dfrbpq_* whose scan twin keeps one output
export DONT_USE_CELLS += sg13g2_dfrbp_1 sg13g2_sdfbbp_1

# Decap cells break Metal1 rule M1.b on this kit, so fill uses filler cells only
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
