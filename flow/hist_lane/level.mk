LANE_BUILD := $(BUILD)/hist_lane
LANE_FLOW := flow/hist_lane
LANE_ORFS := $(abspath $(LANE_BUILD))/orfs
LANE_SDC := $(wildcard constraints/hist_lane/*.sdc)
LANE_RTL ?= rtl/lane
LANE_PLATFORM := $(FLOW_HOME)/platforms/sky130hd
LANE_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
LANE_SPEF := $(LANE_BUILD)/hist_lane_ss_100C_1v60.spef

# The views for the top come from the routed lane, or from the placed one with LANE_ABSTRACT_SOURCE=placed.
LANE_ABSTRACT_SOURCE ?= routed

.PHONY: hist_lane-synth hist_lane-floorplan hist_lane-pdn hist_lane-scan hist_lane-place hist_lane-abstract \
        hist_lane-cts hist_lane-grt hist_lane-route hist_lane-final hist_lane-views hist_lane-check \
        hist_lane-check-fault hist_lane-clean FORCE

hist_lane-synth: $(LANE_BUILD)/1_synth.v
hist_lane-floorplan: $(LANE_BUILD)/2_floorplan.odb
hist_lane-pdn: $(LANE_BUILD)/3_pdn.odb
hist_lane-scan: $(LANE_BUILD)/4_scan.odb
hist_lane-place: $(LANE_BUILD)/5_place.odb
hist_lane-abstract: $(LANE_BUILD)/hist_lane.lef
hist_lane-cts: $(LANE_BUILD)/6_cts.odb
hist_lane-grt: $(LANE_BUILD)/7_grt.odb
hist_lane-route: $(LANE_BUILD)/8_route.odb
hist_lane-final: $(LANE_BUILD)/hist_lane.gds $(LANE_BUILD)/reports/final_func_summary.txt
hist_lane-views: $(LANE_BUILD)/hist_lane.lef $(LANE_BUILD)/hist_lane.gds $(LANE_SPEF)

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
# A stage is named by its script in the level's folder, or by the path of a script that both levels run.
define lane_openroad
	@mkdir -p $(LANE_BUILD)/logs
	LANE_BUILD=$(LANE_BUILD) PLATFORM_DIR=$(LANE_PLATFORM) LIB_DIR=$(LANE_LIB_DIR) THREADS=$(or $(4),$(THREADS)) QT_QPA_PLATFORM=offscreen $(2) \
	  openroad -no_init -no_splash -exit -threads $(or $(4),$(THREADS)) $(if $(findstring /,$(1)),$(1),$(LANE_FLOW)/$(1).tcl) \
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
$(eval $(call lane_stamp,place,$(LANE_BUILD)/4_scan.odb $(LANE_FLOW)/place.tcl flow/common/spare_islands.tcl $(LANE_SDC)))

$(LANE_BUILD)/5_place.odb: $(LANE_BUILD)/place.inputs
	$(call lane_openroad,place)

# CLOCK TREE
$(eval $(call lane_stamp,cts,$(LANE_BUILD)/5_place.odb $(LANE_FLOW)/cts.tcl $(LANE_FLOW)/rc.tcl $(LANE_SDC)))

$(LANE_BUILD)/6_cts.odb: $(LANE_BUILD)/cts.inputs
	$(call lane_openroad,cts)

# GLOBAL ROUTE
$(eval $(call lane_stamp,grt,$(LANE_BUILD)/6_cts.odb $(LANE_FLOW)/grt.tcl $(LANE_FLOW)/rc.tcl $(LANE_SDC)))

$(LANE_BUILD)/7_grt.odb: $(LANE_BUILD)/grt.inputs
	$(call lane_openroad,grt)

# DETAILED ROUTE
$(eval $(call lane_stamp,route,$(LANE_BUILD)/7_grt.odb $(LANE_FLOW)/route.tcl))

$(LANE_BUILD)/8_route.odb: $(LANE_BUILD)/route.inputs
	$(call lane_openroad,route)

# REPAIR ROUND
# The routed lane is extracted at ss and ff, and repair runs once more on those parasitics.
$(eval $(call lane_stamp,route_extract,$(LANE_BUILD)/8_route.odb $(LANE_FLOW)/extract.tcl))

$(LANE_BUILD)/8_route_ss_100C_1v60.spef: $(LANE_BUILD)/route_extract.inputs
	$(call lane_openroad,extract,EXTRACT_SOURCE=route CORNER=ss_100C_1v60,extract_route_ss)
	$(call lane_openroad,extract,EXTRACT_SOURCE=route CORNER=ff_n40C_1v95,extract_route_ff)

$(eval $(call lane_stamp,eco,$(LANE_BUILD)/8_route.odb $(LANE_BUILD)/8_route_ss_100C_1v60.spef $(LANE_FLOW)/eco.tcl flow/common/eco_steps.tcl \
  $(LANE_FLOW)/rc.tcl $(LANE_SDC)))

# The repair rounds of the signed-off partition ran at 6 threads.
LANE_ECO_THREADS ?= 6

$(LANE_BUILD)/8_1_eco.odb: $(LANE_BUILD)/eco.inputs
	$(call lane_openroad,eco,,,$(LANE_ECO_THREADS))

# LATE CLOCK PATHS, ELECTRICAL REPAIR AND ANTENNAS
# Two rounds, each on the extracted parasitics of the database before it, so that the second judges the wires
# and diodes of the first.
$(eval $(call lane_stamp,eco_extract,$(LANE_BUILD)/8_1_eco.odb $(LANE_FLOW)/extract.tcl))

$(LANE_BUILD)/8_1_eco_ss_100C_1v60.spef: $(LANE_BUILD)/eco_extract.inputs
	$(call lane_openroad,extract,EXTRACT_SOURCE=8_1_eco CORNER=ss_100C_1v60,extract_eco_ss)
	$(call lane_openroad,extract,EXTRACT_SOURCE=8_1_eco CORNER=ff_n40C_1v95,extract_eco_ff)

$(eval $(call lane_stamp,eco_clock,$(LANE_BUILD)/8_1_eco.odb $(LANE_BUILD)/8_1_eco_ss_100C_1v60.spef \
  $(LANE_FLOW)/eco_clock.tcl flow/common/eco_steps.tcl $(LANE_FLOW)/rc.tcl $(LANE_SDC)))

$(LANE_BUILD)/8_2_eco_clock.odb: $(LANE_BUILD)/eco_clock.inputs
	$(call lane_openroad,eco_clock,ECO_SOURCE=8_1_eco ECO_RESULT=8_2_eco_clock,,$(LANE_ECO_THREADS))

$(eval $(call lane_stamp,eco_clock_extract,$(LANE_BUILD)/8_2_eco_clock.odb $(LANE_FLOW)/extract.tcl))

$(LANE_BUILD)/8_2_eco_clock_ss_100C_1v60.spef: $(LANE_BUILD)/eco_clock_extract.inputs
	$(call lane_openroad,extract,EXTRACT_SOURCE=8_2_eco_clock CORNER=ss_100C_1v60,extract_eco_clock_ss)
	$(call lane_openroad,extract,EXTRACT_SOURCE=8_2_eco_clock CORNER=ff_n40C_1v95,extract_eco_clock_ff)

$(eval $(call lane_stamp,eco_clock_2,$(LANE_BUILD)/8_2_eco_clock.odb $(LANE_BUILD)/8_2_eco_clock_ss_100C_1v60.spef \
  $(LANE_FLOW)/eco_clock.tcl flow/common/eco_steps.tcl $(LANE_FLOW)/rc.tcl $(LANE_SDC)))

$(LANE_BUILD)/8_3_eco_clock.odb: $(LANE_BUILD)/eco_clock_2.inputs
	$(call lane_openroad,eco_clock,ECO_SOURCE=8_2_eco_clock ECO_RESULT=8_3_eco_clock,eco_clock_2,$(LANE_ECO_THREADS))

# FILL
$(eval $(call lane_stamp,fill,$(LANE_BUILD)/8_3_eco_clock.odb flow/common/fill.tcl))

$(LANE_BUILD)/9_fill.odb: $(LANE_BUILD)/fill.inputs
	$(call lane_openroad,flow/common/fill.tcl,LEVEL_BUILD=$(LANE_BUILD) FILL_SOURCE=8_3_eco_clock,fill)

# FINAL DATABASE, DEF AND NETLISTS
$(eval $(call lane_stamp,final,$(LANE_BUILD)/9_fill.odb flow/common/final.tcl))

$(LANE_BUILD)/10_final.odb: $(LANE_BUILD)/final.inputs
	$(call lane_openroad,flow/common/final.tcl,LEVEL_BUILD=$(LANE_BUILD),final)

# GDS
# KLayout finds the LEF files of its technology file relative to the DEF, so the technology file is written
# beside the DEF. Streamed from anywhere else, the GDS would lose its vias with only a warning. KLayout would
# also read every other LEF in that folder, the lane's own abstracts among them, so that option is turned off.
$(LANE_BUILD)/klayout.lyt: $(LANE_PLATFORM)/sky130hd.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --reference-dir $(LANE_BUILD) \
	  --lef-files $(LANE_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(LANE_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef
	sed -i 's|<read-lef-with-def>true</read-lef-with-def>|<read-lef-with-def>false</read-lef-with-def>|' $@

$(eval $(call lane_stamp,gds,$(LANE_BUILD)/10_final.odb $(LANE_BUILD)/klayout.lyt))

$(LANE_BUILD)/hist_lane.gds: $(LANE_BUILD)/gds.inputs
	QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=hist_lane -rd in_def=$(LANE_BUILD)/10_final.def \
	  -rd in_files=$(LANE_PLATFORM)/gds/sky130_fd_sc_hd.gds -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(LANE_BUILD)/klayout.lyt -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py \
	  > $(LANE_BUILD)/logs/gds.log 2>&1 || { tail -5 $(LANE_BUILD)/logs/gds.log; rm -f $@; exit 1; }
	@! grep -i 'warning' $(LANE_BUILD)/logs/gds.log

# PARASITICS
# One session for each corner, with the extraction rules that sign-off takes for it.
$(eval $(call lane_stamp,extract,$(LANE_BUILD)/10_final.odb $(LANE_FLOW)/extract.tcl))

$(LANE_SPEF): $(LANE_BUILD)/extract.inputs
	$(call lane_openroad,extract,EXTRACT_SOURCE=final CORNER=ss_100C_1v60,extract_ss)
	$(call lane_openroad,extract,EXTRACT_SOURCE=final CORNER=tt_025C_1v80,extract_tt)
	$(call lane_openroad,extract,EXTRACT_SOURCE=final CORNER=ff_n40C_1v95,extract_ff)

# FINAL TIMING
# Each mode is timed in a session of its own, at ss and ff on the extracted parasitics.
$(eval $(call lane_stamp,timing,$(LANE_SPEF) $(LANE_FLOW)/timing.tcl $(LANE_SDC)))

$(LANE_BUILD)/reports/final_func_summary.txt: $(LANE_BUILD)/timing.inputs
	$(call lane_openroad,timing,MODE=func,timing_func)
	$(call lane_openroad,timing,MODE=shift,timing_shift)
	$(call lane_openroad,timing,MODE=capture,timing_capture)

# ABSTRACT
# One session for each corner, because a view written with several corners loaded takes the slow clock-to-output.
ifeq ($(LANE_ABSTRACT_SOURCE),routed)
LANE_ABSTRACT_INPUTS = $(LANE_BUILD)/10_final.odb $(LANE_SPEF)
else
LANE_ABSTRACT_INPUTS = $(LANE_BUILD)/5_place.odb
endif
$(eval $(call lane_stamp,abstract,$(LANE_ABSTRACT_INPUTS) $(LANE_FLOW)/abstract.tcl scripts/pin_antenna.tcl $(LANE_SDC)))

$(LANE_BUILD)/hist_lane.lef: $(LANE_BUILD)/abstract.inputs
	$(call lane_openroad,abstract,ABSTRACT_SOURCE=$(LANE_ABSTRACT_SOURCE) CORNER=ss_100C_1v60,abstract_ss)
	$(call lane_openroad,abstract,ABSTRACT_SOURCE=$(LANE_ABSTRACT_SOURCE) CORNER=tt_025C_1v80,abstract_tt)
	$(call lane_openroad,abstract,ABSTRACT_SOURCE=$(LANE_ABSTRACT_SOURCE) CORNER=ff_n40C_1v95,abstract_ff)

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
