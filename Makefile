# Histogram engine build. Every result is rebuilt from committed files under build/.

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 4
export TMPDIR ?= /tmp

.PHONY: all bench ci model signoff clean
.DELETE_ON_ERROR:

all: hist_top-final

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

.PHONY: scan-shift scan-shift-fault scan-shift-strobe-fault flat-timing flat-timing-fault targets targets-fault \
        targets-spare-fault

scan-shift:
	BUILD=$(BUILD) scripts/scan_shift.sh --out $(CHECK_OUT)/scan_shift

scan-shift-fault:
	BUILD=$(BUILD) scripts/scan_shift.sh --fault --out $(CHECK_OUT)/scan_shift_fault

scan-shift-strobe-fault:
	BUILD=$(BUILD) scripts/scan_shift.sh --early-strobe --out $(CHECK_OUT)/scan_shift_strobe_fault

flat-timing:
	BUILD=$(BUILD) scripts/flat_timing.sh --parasitics $(FLAT_PARASITICS) --out $(CHECK_OUT)/flat_timing

# Flat timing must miss with lane 2 clocked 2.5 ns late, and again in the shift mode with 25 ns on the net into
# u_lane1/scan_in[2], and name that chain.
flat-timing-fault:
	BUILD=$(BUILD) scripts/flat_timing.sh --parasitics $(FLAT_PARASITICS) --fault --out $(CHECK_OUT)/flat_timing_fault

# Both sides of every partition pin's budget, per lane and edge, at ss for setup and at ff for hold in every mode,
# against the margins of the specification (Partition budgets). The flat figures come from make flat-timing.
PARTITION_SETUP_MARGIN ?= 0.05
PARTITION_HOLD_MARGIN ?= 0.02
PARTITION_MARGINS = --setup-margin $(PARTITION_SETUP_MARGIN) --hold-margin $(PARTITION_HOLD_MARGIN)

.PHONY: partition-budgets partition-budgets-fault

partition-budgets:
	BUILD=$(BUILD) scripts/partition_budgets.sh $(PARTITION_MARGINS) --flat $(CHECK_OUT)/flat_timing \
	  --out $(CHECK_OUT)/partition_budgets

# The check must fail on u_lane3/ro_valid with its budget raised 0.2 ns past the pin's slack.
partition-budgets-fault:
	BUILD=$(BUILD) scripts/partition_budgets.sh $(PARTITION_MARGINS) --flat $(CHECK_OUT)/flat_timing --fault \
	  --out $(CHECK_OUT)/partition_budgets_fault

targets:
	BUILD=$(BUILD) openroad -no_init -no_splash -exit scripts/targets.tcl

# The targets must miss with u_lane3 moved 15 um east, and name that channel. They must miss again with
# 1.2 ns of slew on the driver of one SRAM address pin, and name that pin.
targets-fault:
	@mkdir -p $(CHECK_OUT)/targets_fault
	BUILD=$(BUILD) TARGETS_CASE=tests/cases/hist_top_wide_channel.tcl openroad -no_init -no_splash -exit \
	  scripts/targets.tcl > $(CHECK_OUT)/targets_fault/result.log 2>&1; status=$$?; \
	  cat $(CHECK_OUT)/targets_fault/result.log; test $$status -eq 1
	grep -q '^channel u_lane2 to u_lane3 .*MISS$$' $(CHECK_OUT)/targets_fault/result.log
	BUILD=$(BUILD) TARGETS_CASE=tests/cases/hist_top_slow_sram_pin.tcl openroad -no_init -no_splash -exit \
	  scripts/targets.tcl > $(CHECK_OUT)/targets_fault/slow_sram_pin.log 2>&1; status=$$?; \
	  cat $(CHECK_OUT)/targets_fault/slow_sram_pin.log; test $$status -eq 1
	grep -q '^SRAM input slew at ss .*MISS$$' $(CHECK_OUT)/targets_fault/slow_sram_pin.log
	grep -q '^SRAM pin over .* u_bin_collar2/u_ram/u_macro/addr0\[3\] ' $(CHECK_OUT)/targets_fault/slow_sram_pin.log

# The targets must miss with the register file's spare flop on a clock net, and name that flop.
targets-spare-fault:
	@mkdir -p $(CHECK_OUT)/targets_spare_fault
	BUILD=$(BUILD) TARGETS_CASE=tests/cases/hist_top_clocked_spare_flop.tcl openroad -no_init -no_splash -exit \
	  scripts/targets.tcl > $(CHECK_OUT)/targets_spare_fault/result.log 2>&1; status=$$?; \
	  cat $(CHECK_OUT)/targets_spare_fault/result.log; test $$status -eq 1
	grep -q '^spare flops, hist_top .*spare_reg_file_flop: CLK on .*MISS$$' $(CHECK_OUT)/targets_spare_fault/result.log

# The largest distance from a partition register to its nearest spare island, measured on the placed partition.
.PHONY: spare-reach
spare-reach:
	BUILD=$(BUILD) openroad -no_init -no_splash -exit scripts/spare_reach.tcl

# BIST and the collars on the final netlists. The fault targets must see the check fail.
BIST_NETLIST_BENCH ?= tests/bist_netlist/bist_netlist_tb.sv

.PHONY: bist-netlist bist-netlist-fault collar-check collar-check-fault

bist-netlist:
	BUILD=$(BUILD) scripts/bist_netlist.sh --bench $(BIST_NETLIST_BENCH) --out $(CHECK_OUT)/bist_netlist

bist-netlist-fault:
	BUILD=$(BUILD) scripts/bist_netlist.sh --bench $(BIST_NETLIST_BENCH) --fault --out $(CHECK_OUT)/bist_netlist_fault

collar-check:
	BUILD=$(BUILD) python3 scripts/collar_check.py --out $(CHECK_OUT)/collar_check

collar-check-fault:
	BUILD=$(BUILD) python3 scripts/collar_check.py --fault --out $(CHECK_OUT)/collar_check_fault

# Both collars against their versions from before the shared test sequencing, proven in Yosys. The fault
# target must see the proof fail on a copy whose result clock gate misses the clear.
.PHONY: collar-equiv collar-equiv-fault

collar-equiv:
	scripts/collar_equiv.sh --out $(CHECK_OUT)/collar_equiv

collar-equiv-fault:
	scripts/collar_equiv.sh --fault --out $(CHECK_OUT)/collar_equiv_fault

# The top's GDS, flat with the partitions and SRAMs, against the antenna rule (scripts/gds_antenna.sh), which
# check_antennas applies to a macro only through its LEF. The fault target must see the check fail on a drawn
# layout: a bare 250 um met2 wire into an input, and one whose driver joins it only on met3, but not one with a
# diode.
.PHONY: gds-antenna gds-antenna-fault

gds-antenna:
	BUILD=$(BUILD) scripts/gds_antenna.sh --threads $(THREADS) --out $(CHECK_OUT)/gds_antenna

gds-antenna-fault:
	BUILD=$(BUILD) scripts/gds_antenna.sh --fault --out $(CHECK_OUT)/gds_antenna_fault

# The bridge checker is bound inside the design, so it runs on a bench build of its own.
.PHONY: apb-checks apb-checks-fault
apb-checks:
	APB_CHECKS_BUILD=$(BUILD)/apb_bridge_checks scripts/apb_bridge_checks.sh

apb-checks-fault:
	APB_CHECKS_BUILD=$(BUILD)/apb_bridge_checks_fault scripts/apb_bridge_checks.sh --fault

# HAND-OFF
# Views for chip integration in $(HANDOFF_BUILD)/handoff, read from the final results of both levels. No file
# of the flow is a prerequisite, so make never starts a stage for them, and a missing result fails the script.
HANDOFF_BUILD ?= $(BUILD)

.PHONY: handoff handoff-fault handoff-figures-fault handoff-spares-fault

handoff:
	BUILD=$(HANDOFF_BUILD) THREADS=$(THREADS) scripts/handoff.sh

# The check must fail on a linked copy of the hand-off with one view removed and one emptied, and name both.
handoff-fault:
	BUILD=$(HANDOFF_BUILD) scripts/handoff.sh --fault --out $(HANDOFF_BUILD)/handoff_fault

# The spare list must not be written from a missing partition database, and must name it.
handoff-spares-fault:
	@mkdir -p $(HANDOFF_BUILD)/handoff_spares_fault
	rm -f $(HANDOFF_BUILD)/handoff_spares_fault/hist_top_spare_cells.txt
	LANE_DB=$(HANDOFF_BUILD)/handoff_spares_fault/missing/10_final.odb TOP_DB=$(HANDOFF_BUILD)/hist_top/10_final.odb \
	  SPARES_OUT=$(HANDOFF_BUILD)/handoff_spares_fault/hist_top_spare_cells.txt openroad -no_init -no_splash -exit \
	  scripts/write_spare_list.tcl > $(HANDOFF_BUILD)/handoff_spares_fault/result.log 2>&1; status=$$?; \
	  cat $(HANDOFF_BUILD)/handoff_spares_fault/result.log; test $$status -eq 2
	grep -q '^FAIL cannot read .*/missing/10_final.odb$$' $(HANDOFF_BUILD)/handoff_spares_fault/result.log
	test ! -e $(HANDOFF_BUILD)/handoff_spares_fault/hist_top_spare_cells.txt

# The figure tables must not be written with one figure session missing and a drop report emptied.
handoff-figures-fault:
	BUILD=$(HANDOFF_BUILD) scripts/handoff.sh --figures-fault --out $(HANDOFF_BUILD)/handoff_figures_fault

# SIGN-OFF
# Both levels to GDS, the whole check of each level, then the project's own scripts. Every step
# runs even when one before it fails, and the target fails if any of them did.
# The router's result follows its thread count, so each level is built with the count of the build that
# was signed off: 8 for the partition (6 in its repair rounds, set in its level.mk) and 8 for the top.
# The partition's whole check runs beside the top's build, which reads nothing that the check writes, and the
# top's whole check runs beside the own scripts, which read the flow's databases and extractions, not the
# check's folder. Each background check's log is printed once it has ended.
SIGNOFF_JOBS ?= 6
LANE_THREADS ?= 8
TOP_THREADS ?= 8

signoff:
	$(MAKE) --no-print-directory THREADS=$(LANE_THREADS) hist_lane-final hist_lane-views
	@mkdir -p $(BUILD)/logs
	status=0; \
	signoff run signoff/hist_lane.toml -j $(SIGNOFF_JOBS) --record > $(BUILD)/logs/signoff_hist_lane.log 2>&1 & \
	lane=$$!; \
	$(MAKE) --no-print-directory THREADS=$(TOP_THREADS) hist_top-final || status=1; \
	wait $$lane || status=1; \
	cat $(BUILD)/logs/signoff_hist_lane.log; \
	signoff run signoff/hist_top.toml -j $(SIGNOFF_JOBS) --record > $(BUILD)/logs/signoff_hist_top.log 2>&1 & \
	top=$$!; \
	$(MAKE) -k --no-print-directory scan-shift scan-shift-fault scan-shift-strobe-fault || status=1; \
	$(MAKE) -k --no-print-directory FLAT_PARASITICS=extracted flat-timing || status=1; \
	$(MAKE) -k --no-print-directory flat-timing-fault || status=1; \
	$(MAKE) -k --no-print-directory partition-budgets partition-budgets-fault || status=1; \
	$(MAKE) -k --no-print-directory targets targets-fault targets-spare-fault || status=1; \
	$(MAKE) -k --no-print-directory reset-x reset-x-fault apb-checks apb-checks-fault collar-equiv collar-equiv-fault || status=1; \
	$(MAKE) -k --no-print-directory bist-netlist bist-netlist-fault collar-check collar-check-fault || status=1; \
	$(MAKE) -k --no-print-directory gds-antenna gds-antenna-fault || status=1; \
	wait $$top || status=1; \
	cat $(BUILD)/logs/signoff_hist_top.log; \
	exit $$status

# CI
ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD)/*
