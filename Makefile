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

# CI
ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD)/*
