LANE_BUILD := $(BUILD)/hist_lane
LANE_FLOW := flow/hist_lane
LANE_ORFS := $(abspath $(LANE_BUILD))/orfs
LANE_SDC := $(wildcard constraints/hist_lane/*.sdc)
LANE_RTL ?= rtl/lane
LANE_PLATFORM := $(FLOW_HOME)/platforms/sky130hd
LANE_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

.PHONY: hist_lane-synth hist_lane-floorplan hist_lane-pdn hist_lane-scan hist_lane-place hist_lane-abstract \
        hist_lane-cts hist_lane-grt hist_lane-check hist_lane-check-fault hist_lane-clean FORCE

hist_lane-synth: $(LANE_BUILD)/1_synth.v
hist_lane-floorplan: $(LANE_BUILD)/2_floorplan.odb
hist_lane-pdn: $(LANE_BUILD)/3_pdn.odb
hist_lane-scan: $(LANE_BUILD)/4_scan.odb
hist_lane-place: $(LANE_BUILD)/5_place.odb
hist_lane-abstract: $(LANE_BUILD)/hist_lane.lef
hist_lane-cts: $(LANE_BUILD)/6_cts.odb
hist_lane-grt: $(LANE_BUILD)/7_grt.odb

# CONTENT STAMPS
# A stage reruns when the hash of its inputs changes, so a rebuilt but identical database stops the chain.
define lane_stamp
$(LANE_BUILD)/$(1).inputs: FORCE $(2)
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FORCE:

# OPENROAD STAGE
# Every stage script fails on an SDC name that matches nothing, which OpenSTA reports only as a warning.
define lane_openroad
	@mkdir -p $(LANE_BUILD)/logs
	LANE_BUILD=$(LANE_BUILD) PLATFORM_DIR=$(LANE_PLATFORM) LIB_DIR=$(LANE_LIB_DIR) THREADS=$(THREADS) QT_QPA_PLATFORM=offscreen $(2) \
	  openroad -no_init -no_splash -exit -threads $(THREADS) $(LANE_FLOW)/$(1).tcl \
	  > $(LANE_BUILD)/logs/$(or $(3),$(1)).log 2>&1 || { tail -5 $(LANE_BUILD)/logs/$(or $(3),$(1)).log; exit 1; }
	@! grep -E 'WARNING STA-[0-9]+\] .*(not found|no valid objects)' $(LANE_BUILD)/logs/$(or $(3),$(1)).log
endef

# SYNTHESIS
LANE_SYNTH_INPUTS = $(LANE_FLOW)/config.mk $(sort $(wildcard $(LANE_RTL)/*.sv)) rtl/lib/clock_gate.sv rtl/lib/sync_bit.sv \
                    rtl/lib/reset_sync.sv $(LANE_SDC)
$(eval $(call lane_stamp,synth,$(LANE_SYNTH_INPUTS)))

$(LANE_BUILD)/1_synth.v: $(LANE_BUILD)/synth.inputs
	@test -n "$(wildcard $(LANE_RTL)/hist_lane.sv)" || { echo "hist_lane: no $(LANE_RTL)/hist_lane.sv"; exit 1; }
	rm -rf $(LANE_ORFS)/results $(LANE_ORFS)/logs $(LANE_ORFS)/reports $(LANE_ORFS)/objects
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(LANE_FLOW)/config.mk \
	  WORK_HOME=$(LANE_ORFS) HIST_ROOT=$(CURDIR) HIST_LANE_RTL=$(abspath $(LANE_RTL)) THREADS=$(THREADS) \
	  $(LANE_ORFS)/results/sky130hd/hist_lane/base/1_2_yosys.v
	cp $(LANE_ORFS)/results/sky130hd/hist_lane/base/1_2_yosys.v $@
	cp $(LANE_ORFS)/reports/sky130hd/hist_lane/base/synth_stat.txt $(LANE_BUILD)/synth_stat.txt

# FLOORPLAN
$(eval $(call lane_stamp,floorplan,$(LANE_BUILD)/1_synth.v $(LANE_FLOW)/floorplan.tcl $(LANE_SDC)))

$(LANE_BUILD)/2_floorplan.odb: $(LANE_BUILD)/floorplan.inputs
	$(call lane_openroad,floorplan)

# POWER GRID
$(eval $(call lane_stamp,pdn,$(LANE_BUILD)/2_floorplan.odb $(LANE_FLOW)/pdn.tcl))

$(LANE_BUILD)/3_pdn.odb: $(LANE_BUILD)/pdn.inputs
	$(call lane_openroad,pdn)

# SCAN
$(eval $(call lane_stamp,scan,$(LANE_BUILD)/3_pdn.odb $(LANE_FLOW)/scan.tcl))

$(LANE_BUILD)/4_scan.odb: $(LANE_BUILD)/scan.inputs
	$(call lane_openroad,scan)

# PLACEMENT
$(eval $(call lane_stamp,place,$(LANE_BUILD)/4_scan.odb $(LANE_FLOW)/place.tcl $(LANE_SDC)))

$(LANE_BUILD)/5_place.odb: $(LANE_BUILD)/place.inputs
	$(call lane_openroad,place)

# CLOCK TREE
$(eval $(call lane_stamp,cts,$(LANE_BUILD)/5_place.odb $(LANE_FLOW)/cts.tcl $(LANE_SDC)))

$(LANE_BUILD)/6_cts.odb: $(LANE_BUILD)/cts.inputs
	$(call lane_openroad,cts)

# GLOBAL ROUTE
$(eval $(call lane_stamp,grt,$(LANE_BUILD)/6_cts.odb $(LANE_FLOW)/grt.tcl $(LANE_SDC)))

$(LANE_BUILD)/7_grt.odb: $(LANE_BUILD)/grt.inputs
	$(call lane_openroad,grt)

# ABSTRACT
# One session for each corner, because a view written with several corners loaded takes the slow clock-to-output.
$(eval $(call lane_stamp,abstract,$(LANE_BUILD)/5_place.odb $(LANE_FLOW)/abstract.tcl $(LANE_SDC)))

$(LANE_BUILD)/hist_lane.lef: $(LANE_BUILD)/abstract.inputs
	$(call lane_openroad,abstract,CORNER=ss_100C_1v60,abstract_ss)
	$(call lane_openroad,abstract,CORNER=tt_025C_1v80,abstract_tt)
	$(call lane_openroad,abstract,CORNER=ff_n40C_1v95,abstract_ff)

# CHECKS
LANE_CHECK = LANE_BUILD=$(LANE_BUILD) openroad -no_init -no_splash -exit -threads $(THREADS)

hist_lane-check: $(LANE_BUILD)/5_place.odb
	$(LANE_CHECK) scripts/check_floorplan.tcl

# The check must fail on the placed lane with one pin moved to the wrong edge.
hist_lane-check-fault: $(LANE_BUILD)/5_place.odb
	$(LANE_CHECK) tests/cases/hist_lane_moved_pin.tcl > $(LANE_BUILD)/logs/check_moved_pin.log 2>&1
	! CHECK_DB=$(LANE_BUILD)/check_moved_pin.odb $(LANE_CHECK) scripts/check_floorplan.tcl

hist_lane-clean:
	rm -rf $(LANE_BUILD)
