# DESIGN
export DESIGN_NAME = hist_top
export DESIGN_NICKNAME = hist_top
export PLATFORM = sky130hd

export VERILOG_FILES = $(sort $(wildcard $(HIST_ROOT)/rtl/top/*.sv)) \
                       $(sort $(wildcard $(HIST_ROOT)/rtl/lib/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(HIST_ROOT)/constraints/hist_top/func.sdc

# MACROS
# hist_lane is a black box here, read from its abstract (or the stand-in) that level.mk names.
# The SRAM views are run-time copies whose input pins carry a 0.5 ns slew limit instead of the kit's 0.04 ns.
export ADDITIONAL_LEFS = $(SRAM_LEF_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
                         $(SRAM_LEF_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
                         $(HIST_LANE_LEF)
export ADDITIONAL_LIBS = $(HIST_TOP_LIB_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
                         $(HIST_TOP_LIB_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
                         $(HIST_LANE_LIB)

# SYNTHESIS
# Hierarchy is kept so that the four collars keep their own registers beside their macros.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 200
export ABC_AREA = 1
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
# ABC takes the period in ps, while the SDC is written in ns.
export ABC_CLOCK_PERIOD_IN_PS = 13333

# The enable flops have a slow scan twin (sedfxtp), and the top gates its register banks with clock_gate instead.
export DONT_USE_CELLS += sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1

export NUM_CORES = $(THREADS)
