ECO_BUILD ?= $(BUILD)/metal_eco
ECO_SRC := $(ECO_BUILD)/src
ECO_TOP := $(ECO_BUILD)/hist_top
ECO_ORFS := $(abspath $(ECO_TOP))/orfs
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_SOURCES := $(sort $(shell find rtl tb tests model -type f))
ECO_TOP_RTL := $(addprefix $(ECO_SRC)/,$(TOP_RTL))

.PHONY: eco-src eco-synth

eco-src: $(ECO_BUILD)/src.patched
eco-synth: $(ECO_TOP)/1_synth.v

# PATCHED SOURCES
# A copy is made again when the hash of a patch or of any source file changes, not its date. Fuzz is 0, so
# a patch applies only where its context is exactly release 2.0's.
define patched_copy
$(1)/src.inputs: FORCE $(2) $(ECO_SOURCES)
	@mkdir -p $$(@D)
	@sha256sum $(2) $(ECO_SOURCES) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(1)/src.patched: $(1)/src.inputs
	rm -rf $(1)/src $$@
	mkdir -p $(1)/src
	cp -r rtl tb tests model $(1)/src/
	for patch_file in $(2); do \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(1)/src \
	    -i $(CURDIR)/$$$$patch_file || exit 1; \
	done
	touch $$@
endef

$(eval $(call patched_copy,$(ECO_BUILD),$(ECO_PATCHES)))

$(ECO_TOP_RTL): $(ECO_BUILD)/src.patched ;

# SYNTHESIS
# Release 2.0's synthesis of the top, with the patched RTL as the only change: the same ORFS configuration,
# SDC, SRAM views and partition views, and the Verilog list given on the command line.
ECO_SYNTH_INPUTS = $(TOP_FLOW)/config.mk $(ECO_TOP_RTL) $(TOP_SDC) $(SRAM_LIBS) $(LANE_LEF) $(LANE_LIB_TYPICAL)

$(ECO_TOP)/synth.inputs: FORCE $(ECO_SYNTH_INPUTS)
	@mkdir -p $(@D)
	@sha256sum $(ECO_SYNTH_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_TOP)/1_synth.v: $(ECO_TOP)/synth.inputs
	rm -rf $(ECO_ORFS)/results $(ECO_ORFS)/logs $(ECO_ORFS)/reports $(ECO_ORFS)/objects
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(TOP_FLOW)/config.mk \
	  WORK_HOME=$(ECO_ORFS) HIST_ROOT=$(CURDIR) THREADS=$(THREADS) \
	  SRAM_LEF_DIR=$(SRAM_DIR)/lef HIST_TOP_LIB_DIR=$(abspath $(TOP_BUILD)/lib) \
	  HIST_LANE_LEF=$(abspath $(LANE_LEF)) HIST_LANE_LIB=$(abspath $(LANE_LIB_TYPICAL)) \
	  VERILOG_FILES="$(abspath $(ECO_TOP_RTL))" \
	  $(ECO_ORFS)/results/sky130hd/hist_top/base/1_2_yosys.v
	cp $(ECO_ORFS)/results/sky130hd/hist_top/base/1_2_yosys.v $@

# FUNCTION
# The change configuration's bench on the patched copy.
.PHONY: eco-bench

eco-bench: $(ECO_BUILD)/src.patched
	signoff run signoff/hist_top_metal_eco.toml --only lock,design,bench

# HELD FRAME END
# The repair of a held frame end and its test, on release 2.1's patched copy. It has no layout, so its own
# configuration runs the bench and the fault that undoes the repair.
HELD_BUILD ?= $(BUILD)/held_frame
HELD_PATCHES := eco/rtl.patch eco/held_frame.patch eco/bench.patch eco/held_frame_bench.patch

.PHONY: held-frame-bench

$(eval $(call patched_copy,$(HELD_BUILD),$(HELD_PATCHES)))

held-frame-bench: $(HELD_BUILD)/src.patched
	signoff run signoff/hist_top_held_frame.toml --only lock,design,bench,faults --out $(HELD_BUILD)/signoff
