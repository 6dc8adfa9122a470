# BRC synthesis settings

BRC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# design
export DESIGN_NAME = brc_chip
export DESIGN_NICKNAME = brc_chip
export PLATFORM = ihp-sg13g2

# sources
BAND_LINES ?= 24
BRC_PACKAGES = $(sort $(wildcard $(BRC_ROOT)/rtl/*_pkg.sv))
export VERILOG_FILES ?= $(BRC_PACKAGES) $(filter-out $(BRC_PACKAGES),$(sort $(wildcard $(BRC_ROOT)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = BAND_LINES $(BAND_LINES)
export SDC_FILE = $(BRC_ROOT)/constraints/brc_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 9430

# kit SRAMs and pads
BRC_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
BRC_SRAMS = RM_IHPSG13_1P_1024x64_c2_bm_bist \
            RM_IHPSG13_2P_512x16_c2_bm_bist \
            RM_IHPSG13_2P_1024x32_c2_bm_bist \
            RM_IHPSG13_1P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(BRC_SRAMS),$(BRC_SRAM_DIR)/lef/$(m).lef) \
                         $(PLATFORM_DIR)/lef/sg13g2_io.lef \
                         $(PLATFORM_DIR)/lef/bondpad_70x70.lef
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(BRC_SRAMS),$(BRC_SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) \
                              $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
export ADDITIONAL_FAST_LIBS = $(foreach m,$(BRC_SRAMS),$(BRC_SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib) \
                              $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
export ADDITIONAL_TYP_LIBS = $(foreach m,$(BRC_SRAMS),$(BRC_SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib) \
                             $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
export ADDITIONAL_GDS = $(foreach m,$(BRC_SRAMS),$(BRC_SRAM_DIR)/gds/$(m).gds) \
                        $(PLATFORM_DIR)/gds/sg13g2_io.gds \
                        $(PLATFORM_DIR)/gds/bondpad_70x70.gds

# Map at the slow corner, where setup is judged.
export LIB_FILES = $(SLOW_LIB_FILES)
export CORNERS = slow fast

# Keep ABC off the pad cells, because it otherwise uses input pads as buffers.
export DONT_USE_CELLS = sg13g2_IOPadIn sg13g2_IOPadOut4mA sg13g2_IOPadOut16mA sg13g2_IOPadOut30mA \
                        sg13g2_IOPadTriOut4mA sg13g2_IOPadTriOut16mA sg13g2_IOPadTriOut30mA \
                        sg13g2_IOPadInOut4mA sg13g2_IOPadInOut16mA sg13g2_IOPadInOut30mA sg13g2_IOPadAnalog

# Map flat with ABC's area script, which on this kit also maps for delay.
# The floorplan stage removes the buffers that ABC leaves.
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
