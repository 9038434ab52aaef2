# DESIGN
export DESIGN_NAME = hist_lane
export DESIGN_NICKNAME = hist_lane
export PLATFORM = sky130hd

export HIST_LANE_RTL ?= $(HIST_ROOT)/rtl/lane
export VERILOG_FILES = $(sort $(wildcard $(HIST_LANE_RTL)/*.sv)) \
                       $(HIST_ROOT)/rtl/lib/clock_gate.sv \
                       $(HIST_ROOT)/rtl/lib/sync_bit.sv \
                       $(HIST_ROOT)/rtl/lib/reset_sync.sv
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(HIST_ROOT)/constraints/hist_lane/func.sdc

# SYNTHESIS
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 200
export ABC_AREA = 1
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
# ABC takes the period in ps, while the SDC is written in ns.
export ABC_CLOCK_PERIOD_IN_PS = 13333

# The enable flops have a slow scan twin (sedfxtp), and the lane gates its register banks with clock_gate instead.
export DONT_USE_CELLS += sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1

export NUM_CORES = $(THREADS)
