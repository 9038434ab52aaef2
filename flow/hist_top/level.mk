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
SRAM_CORNER_LIBS := $(foreach corner,ss ff,$(foreach name,$(SRAM_NAMES),$(TOP_BUILD)/lib/$(corner)/$(name)_TT_1p8V_25C.lib))
SRAM_OPEN_LIBS := $(foreach corner,ss ff,$(foreach name,$(SRAM_NAMES),$(TOP_BUILD)/lib/open/$(corner)/$(name)_TT_1p8V_25C.lib))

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
# The budget points of the partition's pins, which the repair stages time the pins against
LANE_POINTS := $(foreach corner,ss_100C_1v60 ff_n40C_1v95,$(LANE_VIEW_DIR)/hist_lane_budget_points_$(corner).txt)

# The outline is sized from the partition's synthesized area, whichever views stand in for it.
# With the placeholder this file is only read, so the top never starts the partition's own flow.
LANE_SYNTH_STAT := $(BUILD)/hist_lane/synth_stat.txt

.PHONY: hist_top-synth hist_top-floorplan hist_top-pdn hist_top-scan hist_top-place hist_top-cts hist_top-grt \
        hist_top-route hist_top-eco hist_top-final hist_top-check \
        hist_top-check-fault hist_top-clean

hist_top-synth: $(TOP_BUILD)/1_synth.v
hist_top-floorplan: $(TOP_BUILD)/2_floorplan.odb
hist_top-pdn: $(TOP_BUILD)/3_pdn.odb
hist_top-scan: $(TOP_BUILD)/4_scan.odb
hist_top-place: $(TOP_BUILD)/5_place.odb
hist_top-cts: $(TOP_BUILD)/6_cts.odb
hist_top-grt: $(TOP_BUILD)/7_grt.odb
hist_top-route: $(TOP_BUILD)/8_route.odb
hist_top-eco: $(TOP_BUILD)/8_1_eco.odb
hist_top-final: $(TOP_BUILD)/hist_top.gds $(TOP_SPEF)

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
  SRAM_LIB_DIR=$(TOP_BUILD)/lib TOP_LEF_DIR=$(TOP_BUILD)/lef LANE_LEF=$(LANE_LEF) LANE_LIB_SLOW=$(LANE_LIB_SLOW) LANE_LIB_FAST=$(LANE_LIB_FAST) \
  LANE_SYNTH_STAT=$(LANE_SYNTH_STAT) PDK_ROOT=$(PDK_ROOT) QT_QPA_PLATFORM=offscreen THREADS=$(THREADS)

# A stage is named by its script in the level's folder, or by the path of a script that both levels run.
define top_openroad
	@mkdir -p $(TOP_BUILD)/logs
	$(TOP_ENV) $(2) openroad -no_init -no_splash -exit -threads $(THREADS) $(if $(findstring /,$(1)),$(1),$(TOP_FLOW)/$(1).tcl) \
	  > $(TOP_BUILD)/logs/$(or $(3),$(1)).log 2>&1 || { tail -5 $(TOP_BUILD)/logs/$(or $(3),$(1)).log; exit 1; }
	@if grep -E 'STA-(0337|0338|0339|0340|0341|0342|0343|0344|0345|0346|0347|0348|0349|0350|0351|0352|0353|0354|0355|0356|0357|0358|0359|0360|0361|0362|0363|0364|0365|0366|0367|0368|0369)' \
	  $(TOP_BUILD)/logs/$(or $(3),$(1)).log; then rm -f $@; exit 1; fi
endef

# SRAM VIEWS
# Run-time copies of the typical views. The kit's 0.04 ns input slew limit lies beyond the views' own tables
# and stops repair_design, and the library default of 0.5 ns binds only outputs, so every input pin is given
# 0.5 ns instead. The SDC cannot set a limit on a macro pin, so this copy is what makes repair_design hold
# them. The layout stages read one copy for each corner, renamed, since OpenSTA refuses a library name twice.
$(TOP_BUILD)/lib/%.lib: $(SRAM_DIR)/lib/%.lib
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0.04 *;/d' -e 's/^\( *\)direction *: *input *; *$$/&\n\1max_transition : 0.5 ;/' $< > $@

$(TOP_BUILD)/lib/ss/%.lib: $(TOP_BUILD)/lib/%.lib
	@mkdir -p $(@D)
	sed -e '1s/^library *(\([^)]*\))/library (\1_ss)/' $< > $@

$(TOP_BUILD)/lib/ff/%.lib: $(TOP_BUILD)/lib/%.lib
	@mkdir -p $(@D)
	sed -e '1s/^library *(\([^)]*\))/library (\1_ff)/' $< > $@

# Placement reads open copies without the input limit (see place.tcl).
$(TOP_BUILD)/lib/open/%.lib: $(TOP_BUILD)/lib/%.lib
	@mkdir -p $(@D)
	sed -e '/^ *max_transition : 0.5 ;$$/d' $< > $@

# ANTENNA VIEWS
# The SRAM LEFs give their input pins no gate area, so antenna repair would pass over the nets into them.
# The layout reads run-time copies with 0.06 um2 on every input pin. The partition's abstract carries its
# own pin areas.
TOP_LEFS := $(foreach name,$(SRAM_NAMES),$(TOP_BUILD)/lef/$(name).lef)

$(TOP_BUILD)/lef/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	sed -e 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@

# PLACEHOLDER LANE
$(TOP_BUILD)/placeholder/hist_lane_%.lib: $(TOP_FLOW)/lane_placeholder.tcl
	@mkdir -p $(TOP_BUILD)/logs
	PLACEHOLDER_DIR=$(TOP_BUILD)/placeholder CORNER=$* $(TOP_ENV) openroad -no_init -no_splash -exit \
	  -log $(TOP_BUILD)/logs/placeholder_$*.log $< > /dev/null

$(TOP_BUILD)/placeholder/hist_lane.lef: $(TOP_BUILD)/placeholder/hist_lane_ss_100C_1v60.lib

# The partition's views are plain prerequisites, hashed into the stamps below. The abstract rule in the
# partition's own level.mk rebuilds them only when its inputs change, and the synthesis report comes with
# the partition's netlist.
ifneq ($(LANE_VIEWS),placeholder)
$(LANE_LIB_SLOW) $(LANE_LIB_TYPICAL) $(LANE_LIB_FAST) $(LANE_POINTS): $(LANE_LEF) ;
$(LANE_SYNTH_STAT): $(BUILD)/hist_lane/1_synth.v ;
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
$(eval $(call top_stamp,floorplan,$(TOP_BUILD)/1_synth.v $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/views.tcl $(TOP_SDC) $(LANE_VIEW_FILES) $(TOP_LEFS) $(SRAM_CORNER_LIBS) $(LANE_SYNTH_STAT)))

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
$(eval $(call top_stamp,place,$(TOP_BUILD)/4_scan.odb $(TOP_FLOW)/place.tcl flow/common/spare_islands.tcl $(TOP_FLOW)/views.tcl $(TOP_SDC) $(SRAM_OPEN_LIBS)))

$(TOP_BUILD)/5_place.odb: $(TOP_BUILD)/place.inputs
	$(call top_openroad,place)

# CLOCK TREE
$(eval $(call top_stamp,cts,$(TOP_BUILD)/5_place.odb $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/clock.tcl $(TOP_FLOW)/views.tcl $(TOP_SDC) \
  $(LANE_POINTS)))

$(TOP_BUILD)/6_cts.odb: $(TOP_BUILD)/cts.inputs
	$(call top_openroad,cts)

# GLOBAL ROUTE
# PARTITION CLOCK BALANCE
$(eval $(call top_stamp,balance,$(TOP_BUILD)/6_cts.odb $(TOP_FLOW)/balance.tcl $(TOP_FLOW)/clock.tcl $(TOP_FLOW)/views.tcl $(TOP_SDC)))

$(TOP_BUILD)/6_1_balance.odb: $(TOP_BUILD)/balance.inputs
	$(call top_openroad,balance)

$(eval $(call top_stamp,grt,$(TOP_BUILD)/6_1_balance.odb $(TOP_FLOW)/grt.tcl $(TOP_FLOW)/antenna.tcl flow/common/eco_steps.tcl \
  $(TOP_FLOW)/views.tcl $(TOP_SDC) $(LANE_POINTS)))

$(TOP_BUILD)/7_grt.odb: $(TOP_BUILD)/grt.inputs
	$(call top_openroad,grt)

# DETAILED ROUTE
$(eval $(call top_stamp,route,$(TOP_BUILD)/7_grt.odb $(TOP_FLOW)/route.tcl))

$(TOP_BUILD)/8_route.odb: $(TOP_BUILD)/route.inputs
	$(call top_openroad,route)

# REPAIR ROUND
# The routed top is extracted at ss and ff, and repair runs once more on those parasitics. A round with
# nothing to change writes the routed database as it is. Otherwise its detailed route runs in a session of
# its own, and a session that stops on pins without access point (DRT-1231) is started again from the
# repaired database with those pins' nets released as well, at most three times.
$(eval $(call top_stamp,route_extract,$(TOP_BUILD)/8_route.odb $(TOP_FLOW)/extract.tcl))

$(TOP_BUILD)/8_route_ss_100C_1v60.spef: $(TOP_BUILD)/route_extract.inputs
	$(call top_openroad,extract,EXTRACT_SOURCE=route CORNER=ss_100C_1v60,extract_route_ss)
	$(call top_openroad,extract,EXTRACT_SOURCE=route CORNER=ff_n40C_1v95,extract_route_ff)

$(eval $(call top_stamp,eco,$(TOP_BUILD)/8_route.odb $(TOP_BUILD)/8_route_ss_100C_1v60.spef $(TOP_FLOW)/eco.tcl \
  $(TOP_FLOW)/eco_route.tcl $(TOP_FLOW)/antenna.tcl flow/common/eco_steps.tcl $(TOP_FLOW)/views.tcl $(TOP_SDC) $(LANE_POINTS)))

$(TOP_BUILD)/8_1_eco.odb: $(TOP_BUILD)/eco.inputs
	rm -f $(TOP_BUILD)/8_1_eco_unrouted.odb $(TOP_BUILD)/eco_release_pins.txt
	$(call top_openroad,eco)
	@if [ -f $(TOP_BUILD)/8_1_eco_unrouted.odb ]; then \
	  for attempt in 1 2 3; do \
	    log=$(TOP_BUILD)/logs/eco_route_$$attempt.log; \
	    $(TOP_ENV) ECO_RELEASE_PINS=$(TOP_BUILD)/eco_release_pins.txt openroad -no_init -no_splash -exit \
	      -threads $(THREADS) $(TOP_FLOW)/eco_route.tcl > $$log 2>&1 && exit 0; \
	    grep -q 'DRT-1231' $$log || { tail -5 $$log; rm -f $@; exit 1; }; \
	    sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$log >> $(TOP_BUILD)/eco_release_pins.txt; \
	    echo "hist_top: eco route attempt $$attempt stopped on DRT-1231, $$(wc -l < $(TOP_BUILD)/eco_release_pins.txt) pins released"; \
	  done; rm -f $@; exit 1; \
	fi

# LAST ANTENNA ROUNDS
# On the repair round's routed database, until no net is over the antenna rule (eco_antenna.tcl).
$(eval $(call top_stamp,eco_antenna,$(TOP_BUILD)/8_1_eco.odb $(TOP_FLOW)/eco_antenna.tcl $(TOP_FLOW)/antenna.tcl \
  flow/common/eco_steps.tcl $(TOP_FLOW)/views.tcl))

$(TOP_BUILD)/8_2_antenna.odb: $(TOP_BUILD)/eco_antenna.inputs
	$(call top_openroad,eco_antenna)

# LAST SETUP REPAIR
# The antenna-clean routed top is extracted at ss and ff, and paths within the setup margin get larger cells
# (eco_timing.tcl), with antenna rounds after its route.
$(eval $(call top_stamp,antenna_extract,$(TOP_BUILD)/8_2_antenna.odb $(TOP_FLOW)/extract.tcl))

$(TOP_BUILD)/8_2_antenna_ss_100C_1v60.spef: $(TOP_BUILD)/antenna_extract.inputs
	$(call top_openroad,extract,EXTRACT_SOURCE=antenna CORNER=ss_100C_1v60,extract_antenna_ss)
	$(call top_openroad,extract,EXTRACT_SOURCE=antenna CORNER=ff_n40C_1v95,extract_antenna_ff)

$(eval $(call top_stamp,eco_timing,$(TOP_BUILD)/8_2_antenna.odb $(TOP_BUILD)/8_2_antenna_ss_100C_1v60.spef \
  $(TOP_FLOW)/eco_timing.tcl $(TOP_FLOW)/antenna.tcl flow/common/eco_steps.tcl $(TOP_FLOW)/views.tcl $(TOP_SDC) \
  $(LANE_POINTS)))

$(TOP_BUILD)/8_3_timing.odb: $(TOP_BUILD)/eco_timing.inputs
	$(call top_openroad,eco_timing)

# FILL
$(eval $(call top_stamp,fill,$(TOP_BUILD)/8_3_timing.odb flow/common/fill.tcl))

$(TOP_BUILD)/9_fill.odb: $(TOP_BUILD)/fill.inputs
	$(call top_openroad,flow/common/fill.tcl,LEVEL_BUILD=$(TOP_BUILD) FILL_SOURCE=8_3_timing,fill)

# FINAL DATABASE, DEF AND NETLISTS
$(eval $(call top_stamp,final,$(TOP_BUILD)/9_fill.odb flow/common/final.tcl))

$(TOP_BUILD)/10_final.odb: $(TOP_BUILD)/final.inputs
	$(call top_openroad,flow/common/final.tcl,LEVEL_BUILD=$(TOP_BUILD),final)

# GDS
# KLayout finds the LEF files of its technology file relative to the DEF, so the technology file is written
# beside the DEF. The SRAMs and the partition are merged from their own GDS.
LANE_GDS := $(BUILD)/hist_lane/hist_lane.gds
SRAM_GDS := $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds)

$(TOP_BUILD)/klayout.lyt: $(TOP_PLATFORM)/sky130hd.lyt $(TOP_LEFS) $(LANE_LEF)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --reference-dir $(TOP_BUILD) \
	  --lef-files $(TOP_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(TOP_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
	  $(TOP_LEFS) $(LANE_LEF)

$(eval $(call top_stamp,gds,$(TOP_BUILD)/10_final.odb $(TOP_BUILD)/klayout.lyt $(LANE_GDS) $(SRAM_GDS)))

$(TOP_BUILD)/hist_top.gds: $(TOP_BUILD)/gds.inputs
	QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=hist_top -rd in_def=$(TOP_BUILD)/10_final.def \
	  -rd in_files="$(TOP_PLATFORM)/gds/sky130_fd_sc_hd.gds $(SRAM_GDS) $(LANE_GDS)" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(TOP_BUILD)/klayout.lyt -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py \
	  > $(TOP_BUILD)/logs/gds.log 2>&1 || { tail -5 $(TOP_BUILD)/logs/gds.log; rm -f $@; exit 1; }
	@! grep -i 'warning' $(TOP_BUILD)/logs/gds.log

# PARASITICS
# One session for each corner, with the extraction rules that sign-off takes for it.
TOP_SPEF := $(TOP_BUILD)/hist_top_ss_100C_1v60.spef
$(eval $(call top_stamp,extract,$(TOP_BUILD)/10_final.odb $(TOP_FLOW)/extract.tcl))

$(TOP_SPEF): $(TOP_BUILD)/extract.inputs
	$(call top_openroad,extract,EXTRACT_SOURCE=final CORNER=ss_100C_1v60,extract_ss)
	$(call top_openroad,extract,EXTRACT_SOURCE=final CORNER=tt_025C_1v80,extract_tt)
	$(call top_openroad,extract,EXTRACT_SOURCE=final CORNER=ff_n40C_1v95,extract_ff)

# Named again here, because make expands a rule's prerequisites where it reads them.
hist_top-final: $(TOP_SPEF)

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
