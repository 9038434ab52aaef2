# Histogram engine build. Every result is rebuilt from committed files under build/.

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 4
export TMPDIR ?= /tmp

.PHONY: all bench ci model signoff clean
.DELETE_ON_ERROR:

all: hist_top-place

include flow/hist_lane/level.mk
include flow/hist_top/level.mk
-include model/model.mk

# FUNCTION
bench:
	signoff run signoff/hist_top.toml --only lock,design,bench

# OWN CHECKS
RESET_X_SRAMS ?= kit

.PHONY: reset-x reset-x-fault

reset-x:
	scripts/reset_x.sh --srams $(RESET_X_SRAMS)

reset-x-fault:
	scripts/reset_x.sh --srams $(RESET_X_SRAMS) --fault

# Scan shift, flat timing and the targets read each level's latest database, the final one once it exists.
CHECK_OUT ?= $(BUILD)
FLAT_PARASITICS ?= auto

.PHONY: scan-shift scan-shift-fault flat-timing flat-timing-fault targets targets-fault

scan-shift:
	BUILD=$(BUILD) scripts/scan_shift.sh --out $(CHECK_OUT)/scan_shift

scan-shift-fault:
	BUILD=$(BUILD) scripts/scan_shift.sh --fault --out $(CHECK_OUT)/scan_shift_fault

flat-timing:
	BUILD=$(BUILD) scripts/flat_timing.sh --parasitics $(FLAT_PARASITICS) --out $(CHECK_OUT)/flat_timing

flat-timing-fault:
	BUILD=$(BUILD) scripts/flat_timing.sh --parasitics $(FLAT_PARASITICS) --fault --out $(CHECK_OUT)/flat_timing_fault

targets:
	BUILD=$(BUILD) openroad -no_init -no_splash -exit scripts/targets.tcl

# The targets must miss with u_lane3 moved 15 um east, and name that channel.
targets-fault:
	@mkdir -p $(CHECK_OUT)/targets_fault
	BUILD=$(BUILD) TARGETS_CASE=tests/cases/hist_top_wide_channel.tcl openroad -no_init -no_splash -exit \
	  scripts/targets.tcl > $(CHECK_OUT)/targets_fault/result.log 2>&1; status=$$?; \
	  cat $(CHECK_OUT)/targets_fault/result.log; test $$status -eq 1
	grep -q '^channel u_lane2 to u_lane3 .*MISS$$' $(CHECK_OUT)/targets_fault/result.log

# The bridge checker is bound inside the design, so it runs on a bench build of its own.
.PHONY: apb-checks
apb-checks:
	APB_CHECKS_BUILD=$(BUILD)/apb_bridge_checks scripts/apb_bridge_checks.sh

# CI
ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD)/*
