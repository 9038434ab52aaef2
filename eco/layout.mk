# LAYOUT OF THE CHANGE
# Release 2.1 is made on release 2.0's final top, which the top's own rules build first. Every stage reruns
# when the hash of its inputs changes, and runs at a fixed thread count, since the router's result follows it.
ECO_THREADS := 4
# A held met1 wire crosses the spare mux output, and with the default count of access points the router
# found none clear of it.
ECO_ACCESS_POINTS := 8
ECO_ENV = $(TOP_ENV) ECO_TOP=$(ECO_TOP) ECO_ACCESS_POINTS=$(ECO_ACCESS_POINTS)

.PHONY: eco-reach hist_top_metal_eco-final

define eco_stamp
$(ECO_TOP)/$(1).inputs: FORCE $(2)
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

define eco_openroad
	@mkdir -p $(ECO_TOP)/logs
	$(ECO_ENV) $(2) openroad -no_init -no_splash -exit -threads $(ECO_THREADS) $(1) \
	  > $(ECO_TOP)/logs/$(3).log 2>&1 || { tail -5 $(ECO_TOP)/logs/$(3).log; exit 1; }
endef

# VIEWS OF THE START
# The change reads release 2.0's run-time SRAM views and the partition's views, which do not change.
# The scan chains do not change, and the changed top's sign-off folder stands in for the top's.
$(ECO_TOP)/views.linked: $(TOP_BUILD)/10_final.odb $(TOP_LEFS) $(SRAM_LIBS)
	@mkdir -p $(ECO_TOP) $(ECO_BUILD)/signoff
	ln -sfn $(abspath $(TOP_BUILD)/lib) $(ECO_TOP)/lib
	ln -sfn $(abspath $(TOP_BUILD)/lef) $(ECO_TOP)/lef
	ln -sfn $(abspath $(TOP_BUILD)/scan_chains.txt) $(ECO_TOP)/scan_chains.txt
	ln -sfn ../hist_lane $(ECO_BUILD)/hist_lane
	ln -sfn $(abspath $(BUILD)/signoff/hist_top_metal_eco) $(ECO_BUILD)/signoff/hist_top
	ln -sfn $(abspath $(BUILD)/signoff/hist_lane) $(ECO_BUILD)/signoff/hist_lane
	touch $@

# REACH OF THE SPARES
eco-reach: $(ECO_TOP)/reach.txt

$(eval $(call eco_stamp,reach,$(TOP_BUILD)/10_final.odb $(TOP_SPEF) eco/reach.tcl))

$(ECO_TOP)/reach.txt: $(ECO_TOP)/reach.inputs
	$(call eco_openroad,eco/reach.tcl,LANE_BUILD=$(BUILD)/hist_lane REACH_OUT=$@ HOLD_REACH_OUT=$(ECO_TOP)/hold_reach.txt,reach)
	cat $@

# CONNECTIONS
$(eval $(call eco_stamp,edit,$(TOP_BUILD)/10_final.odb eco/metal_eco.tcl))

$(ECO_TOP)/eco_patched.odb: $(ECO_TOP)/edit.inputs $(ECO_TOP)/reach.txt
	$(call eco_openroad,eco/metal_eco.tcl,SOURCE_DB=$(TOP_BUILD)/10_final.odb,metal_eco)

# ROUTE OF THE CHANGED NETS
$(eval $(call eco_stamp,route,$(ECO_TOP)/eco_patched.odb eco/route.tcl))

$(ECO_TOP)/eco_scratch.def: $(ECO_TOP)/route.inputs
	$(call eco_openroad,eco/route.tcl,,route)
	@grep -q 'Number of violations = 0\.' $(ECO_TOP)/logs/route.log || \
	  { grep 'Number of violations' $(ECO_TOP)/logs/route.log | tail -1; rm -f $@; exit 1; }

$(ECO_TOP)/eco_spliced.def: $(ECO_TOP)/eco_scratch.def eco/splice.py
	python3 eco/splice.py --patched $(ECO_TOP)/eco_patched.def --scratch $(ECO_TOP)/eco_scratch.def \
	  --nets $(ECO_TOP)/changed_nets.txt --out $@

# FINAL DATABASE, DEF AND NETLISTS
$(eval $(call eco_stamp,final,$(ECO_TOP)/eco_patched.odb $(ECO_TOP)/eco_spliced.def eco/final.tcl $(TOP_FLOW)/views.tcl))

# The DEF written from the final database must equal the splice, byte for byte.
$(ECO_TOP)/10_final.odb: $(ECO_TOP)/final.inputs $(ECO_TOP)/views.linked
	$(call eco_openroad,eco/final.tcl,QT_QPA_PLATFORM=offscreen,final)
	@cmp $(ECO_TOP)/10_final.def $(ECO_TOP)/eco_spliced.def || { rm -f $@; exit 1; }

# PARASITICS
ECO_SPEF := $(ECO_TOP)/hist_top_ss_100C_1v60.spef
$(eval $(call eco_stamp,extract,$(ECO_TOP)/10_final.odb $(TOP_FLOW)/extract.tcl))

$(ECO_SPEF): $(ECO_TOP)/extract.inputs
	$(call eco_openroad,$(TOP_FLOW)/extract.tcl,TOP_BUILD=$(ECO_TOP) EXTRACT_SOURCE=final CORNER=ss_100C_1v60,extract_ss)
	$(call eco_openroad,$(TOP_FLOW)/extract.tcl,TOP_BUILD=$(ECO_TOP) EXTRACT_SOURCE=final CORNER=tt_025C_1v80,extract_tt)
	$(call eco_openroad,$(TOP_FLOW)/extract.tcl,TOP_BUILD=$(ECO_TOP) EXTRACT_SOURCE=final CORNER=ff_n40C_1v95,extract_ff)

# GDS
# The technology file is written beside this DEF, as KLayout finds its LEF files relative to the DEF.
$(ECO_TOP)/klayout.lyt: $(TOP_PLATFORM)/sky130hd.lyt $(TOP_LEFS) $(LANE_LEF)
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --reference-dir $(ECO_TOP) \
	  --lef-files $(TOP_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(TOP_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
	  $(TOP_LEFS) $(LANE_LEF)

$(eval $(call eco_stamp,gds,$(ECO_TOP)/10_final.odb $(ECO_TOP)/klayout.lyt $(LANE_GDS) $(SRAM_GDS)))

$(ECO_TOP)/hist_top.gds: $(ECO_TOP)/gds.inputs
	QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=hist_top -rd in_def=$(ECO_TOP)/10_final.def \
	  -rd in_files="$(TOP_PLATFORM)/gds/sky130_fd_sc_hd.gds $(SRAM_GDS) $(LANE_GDS)" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(ECO_TOP)/klayout.lyt -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py \
	  > $(ECO_TOP)/logs/gds.log 2>&1 || { tail -5 $(ECO_TOP)/logs/gds.log; rm -f $@; exit 1; }
	@! grep -i 'warning' $(ECO_TOP)/logs/gds.log

hist_top_metal_eco-final: $(ECO_TOP)/hist_top.gds $(ECO_SPEF) $(ECO_TOP)/1_synth.v

# CHANGED NETS
# Connections, layers and wire length of each changed net, and the cells used, for the integration notes.
.PHONY: eco-report

eco-report: $(ECO_TOP)/10_final.odb
	ECO_TOP=$(ECO_TOP) openroad -no_init -no_splash -exit eco/report.tcl

# Slack at the D pins of done and bist_clear in the functional mode, release 2.0 against release 2.1.
.PHONY: eco-paths

eco-paths: $(ECO_SPEF) $(TOP_SPEF)
	@set -o pipefail; for corner in ss_100C_1v60 ff_n40C_1v95; do \
	  LABEL=release_2.0 TOP_DIR=$(TOP_BUILD) CORNER=$$corner LIB_DIR=$(TOP_LIB_DIR) LANE_DIR=$(BUILD)/hist_lane \
	    openroad -no_init -no_splash -exit eco/paths.tcl | grep -E '^release' || exit 1; \
	  LABEL=release_2.1 TOP_DIR=$(ECO_TOP) CORNER=$$corner LIB_DIR=$(TOP_LIB_DIR) LANE_DIR=$(BUILD)/hist_lane \
	    openroad -no_init -no_splash -exit eco/paths.tcl | grep -E '^release' || exit 1; \
	done

# Arrival at the lanes' cfg_enable pins of a held frame end's input hold built from spares of several
# islands, against release 2.0's ENABLE, on placement estimates.
.PHONY: eco-hold-chain

eco-hold-chain: $(TOP_BUILD)/10_final.odb
	@set -o pipefail; TOP_DIR=$(TOP_BUILD) LIB_DIR=$(TOP_LIB_DIR) LANE_DIR=$(BUILD)/hist_lane PLATFORM_DIR=$(TOP_PLATFORM) \
	  openroad -no_init -no_splash -exit eco/hold_chain.tcl | grep -E '^(release_2.0|hold_chain|FAIL)'
