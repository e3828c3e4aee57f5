# Sawyer-PS top level: synthesis settings for the flow's synth step

export DESIGN_NAME = sawyer_ps
export PLATFORM    = ihp-sg13g2

export VERILOG_FILES = $(sort $(wildcard rtl/*.v))
export VERILOG_INCLUDE_DIRS = rtl
export SDC_FILE = constraints/sawyer_ps_func.sdc

# The correlator partition is hardened on its own; the top sees a black box
# here and the partition's abstract and timing views later.
export SYNTH_BLACKBOXES = correlator

# Job queue and result SRAMs. The profile bank macro is read too, so that the
# partition's RTL elaborates before it is blackboxed.
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)

# Map at the slow corner, where the period is set. The stock speed script gave
# slow logic on this kit, so we use the area script, which maps for delay.
export LIB_FILES = $(SLOW_LIB_FILES)
export ABC_CLOCK_PERIOD_IN_PS = 7272
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 0
