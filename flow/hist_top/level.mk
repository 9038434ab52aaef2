TOP_BUILD := $(BUILD)/hist_top
TOP_FLOW := flow/hist_top
TOP_ORFS := $(abspath $(TOP_BUILD))/orfs
TOP_SDC := $(wildcard constraints/hist_top/*.sdc)
TOP_RTL := $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/lib/*.sv))
TOP_PLATFORM := $(FLOW_HOME)/platforms/sky130hd
TOP_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_NAMES := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIBS := $(foreach name,$(SRAM_NAMES),$(TOP_BUILD)/lib/$(name)_TT_1p8V_25C.lib)

# LANE VIEWS
# abstract: the partition's own views from hist_lane-abstract. placeholder: a registered stand-in
# of the planned outline and ports, for running the top before the partition has been placed.
LANE_VIEWS ?= abstract
ifeq ($(LANE_VIEWS),placeholder)
LANE_VIEW_DIR := $(TOP_BUILD)/placeholder
else
LANE_VIEW_DIR := $(BUILD)/hist_lane
endif
LANE_LEF := $(LANE_VIEW_DIR)/hist_lane.lef
LANE_LIB_SLOW := $(LANE_VIEW_DIR)/hist_lane_ss_100C_1v60.lib
LANE_LIB_TYPICAL := $(LANE_VIEW_DIR)/hist_lane_tt_025C_1v80.lib
LANE_LIB_FAST := $(LANE_VIEW_DIR)/hist_lane_ff_n40C_1v95.lib
LANE_VIEW_FILES := $(LANE_LEF) $(LANE_LIB_SLOW) $(LANE_LIB_TYPICAL) $(LANE_LIB_FAST)

# The outline is sized from the partition's synthesized area, whichever views stand in for it.
# With the placeholder this file is only read, so the top never starts the partition's own flow.
LANE_SYNTH_STAT := $(BUILD)/hist_lane/synth_stat.txt

.PHONY: hist_top-synth hist_top-floorplan hist_top-pdn hist_top-scan hist_top-place hist_top-check \
        hist_top-check-fault hist_top-clean

hist_top-synth: $(TOP_BUILD)/1_synth.v
hist_top-floorplan: $(TOP_BUILD)/2_floorplan.odb
hist_top-pdn: $(TOP_BUILD)/3_pdn.odb
hist_top-scan: $(TOP_BUILD)/4_scan.odb
hist_top-place: $(TOP_BUILD)/5_place.odb

# CONTENT STAMPS
# A stage reruns when the hash of its inputs changes, so a rebuilt but identical file stops the chain.
define top_stamp
$(TOP_BUILD)/$(1).inputs: FORCE $(2)
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@echo "LANE_VIEWS=$(LANE_VIEWS)" >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FORCE:

# OPENROAD STAGE
# An SDC name that matches nothing is only a warning in OpenSTA, so the log is searched for it.
# Qt draws the layout picture off screen, because the build machines have no display.
TOP_ENV = TOP_BUILD=$(TOP_BUILD) PLATFORM_DIR=$(TOP_PLATFORM) LIB_DIR=$(TOP_LIB_DIR) SRAM_DIR=$(SRAM_DIR) \
  SRAM_LIB_DIR=$(TOP_BUILD)/lib LANE_LEF=$(LANE_LEF) LANE_LIB_SLOW=$(LANE_LIB_SLOW) LANE_LIB_FAST=$(LANE_LIB_FAST) \
  LANE_SYNTH_STAT=$(LANE_SYNTH_STAT) QT_QPA_PLATFORM=offscreen THREADS=$(THREADS)

define top_openroad
	@mkdir -p $(TOP_BUILD)/logs
	$(TOP_ENV) openroad -no_init -no_splash -exit -threads $(THREADS) -log $(TOP_BUILD)/logs/$(1).log $(TOP_FLOW)/$(1).tcl \
	  > /dev/null
	@if grep -E 'STA-(0337|0338|0339|0340|0341|0342|0343|0344|0345|0346|0347|0348|0349|0350|0351|0352|0353|0354|0355|0356|0357|0358|0359|0360|0361|0362|0363|0364|0365|0366|0367|0368|0369)' \
	  $(TOP_BUILD)/logs/$(1).log; then rm -f $@; exit 1; fi
endef

# SRAM VIEWS
# Run-time copies of the typical views without the 0.04 ns input slew limit, which stops repair_design.
$(TOP_BUILD)/lib/%.lib: $(SRAM_DIR)/lib/%.lib
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0.04 *;/d' $< > $@

# PLACEHOLDER LANE
$(TOP_BUILD)/placeholder/hist_lane_%.lib: $(TOP_FLOW)/lane_placeholder.tcl
	@mkdir -p $(TOP_BUILD)/logs
	PLACEHOLDER_DIR=$(TOP_BUILD)/placeholder CORNER=$* $(TOP_ENV) openroad -no_init -no_splash -exit \
	  -log $(TOP_BUILD)/logs/placeholder_$*.log $< > /dev/null

$(TOP_BUILD)/placeholder/hist_lane.lef: $(TOP_BUILD)/placeholder/hist_lane_ss_100C_1v60.lib

ifneq ($(LANE_VIEWS),placeholder)
$(LANE_VIEW_FILES) $(LANE_SYNTH_STAT): hist_lane-abstract
endif

# SYNTHESIS
TOP_SYNTH_INPUTS = $(TOP_FLOW)/config.mk $(TOP_RTL) $(TOP_SDC) $(SRAM_LIBS) $(LANE_LEF) $(LANE_LIB_TYPICAL)
$(eval $(call top_stamp,synth,$(TOP_SYNTH_INPUTS)))

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/synth.inputs
	rm -rf $(TOP_ORFS)/results $(TOP_ORFS)/logs $(TOP_ORFS)/reports $(TOP_ORFS)/objects
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(TOP_FLOW)/config.mk \
	  WORK_HOME=$(TOP_ORFS) HIST_ROOT=$(CURDIR) THREADS=$(THREADS) \
	  SRAM_LEF_DIR=$(SRAM_DIR)/lef HIST_TOP_LIB_DIR=$(abspath $(TOP_BUILD)/lib) \
	  HIST_LANE_LEF=$(abspath $(LANE_LEF)) HIST_LANE_LIB=$(abspath $(LANE_LIB_TYPICAL)) \
	  $(TOP_ORFS)/results/sky130hd/hist_top/base/1_2_yosys.v
	cp $(TOP_ORFS)/results/sky130hd/hist_top/base/1_2_yosys.v $@
	cp $(TOP_ORFS)/reports/sky130hd/hist_top/base/synth_stat.txt $(TOP_BUILD)/synth_stat.txt

# FLOORPLAN
$(eval $(call top_stamp,floorplan,$(TOP_BUILD)/1_synth.v $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/views.tcl $(TOP_SDC) $(LANE_VIEW_FILES) $(SRAM_LIBS) $(LANE_SYNTH_STAT)))

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/floorplan.inputs
	$(call top_openroad,floorplan)

# POWER GRID
$(eval $(call top_stamp,pdn,$(TOP_BUILD)/2_floorplan.odb $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/views.tcl))

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/pdn.inputs
	$(call top_openroad,pdn)

# SCAN
# Also writes the chain list that is handed over with the netlist.
$(eval $(call top_stamp,scan,$(TOP_BUILD)/3_pdn.odb $(TOP_FLOW)/scan.tcl $(TOP_FLOW)/views.tcl))

$(TOP_BUILD)/4_scan.odb: $(TOP_BUILD)/scan.inputs
	$(call top_openroad,scan)

# PLACEMENT
$(eval $(call top_stamp,place,$(TOP_BUILD)/4_scan.odb $(TOP_FLOW)/place.tcl $(TOP_FLOW)/views.tcl $(TOP_SDC)))

$(TOP_BUILD)/5_place.odb: $(TOP_BUILD)/place.inputs
	$(call top_openroad,place)

# CHECKS
# Utilization is counted flat, so the check also reads the partition's own placed database.
TOP_CHECK = TOP_BUILD=$(TOP_BUILD) LANE_BUILD=$(BUILD)/hist_lane openroad -no_init -no_splash -exit -threads $(THREADS)

hist_top-check: $(TOP_BUILD)/5_place.odb $(BUILD)/hist_lane/5_place.odb
	$(TOP_CHECK) scripts/check_top_floorplan.tcl

# The check must fail on the placed top with state memory 1 turned to R0, and name that item.
hist_top-check-fault: $(TOP_BUILD)/5_place.odb $(BUILD)/hist_lane/5_place.odb
	$(TOP_CHECK) tests/cases/hist_top_flipped_sram.tcl > $(TOP_BUILD)/logs/check_flipped_sram.log 2>&1
	CHECK_DB=$(TOP_BUILD)/check_flipped_sram.odb $(TOP_CHECK) scripts/check_top_floorplan.tcl \
	  > $(TOP_BUILD)/logs/check_flipped_sram_result.log 2>&1; status=$$?; \
	  cat $(TOP_BUILD)/logs/check_flipped_sram_result.log; test $$status -ne 0
	grep -q '^FAIL macro orientation: u_state_collar1/u_ram/u_macro in R0' $(TOP_BUILD)/logs/check_flipped_sram_result.log

hist_top-clean:
	rm -rf $(TOP_BUILD)
