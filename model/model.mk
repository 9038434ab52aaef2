BUILD ?= build

MODEL_DIR := $(BUILD)/model
MODEL_SOURCE := model/lane_pipeline.m
MODEL_RUMUR := rumur --threads 2 --deadlock-detection off --pack-state off --set-capacity 268435456
MODEL_TIMEOUT := 300

# VARIANTS
# Each broken variant flips one design switch and must stop on its own error.
MODEL_VARIANTS := good state_forward_2 bin_forward_1 no_stale_drop pending_at_a no_retire \
                  no_clear_skip no_commit_wait no_slot_plan

model_edit_good :=
model_expect_good :=

model_edit_state_forward_2 := s/^  STATE_FORWARD_DEPTH : 3;/  STATE_FORWARD_DEPTH : 2;/
model_expect_state_forward_2 := undefined state word used at A

model_edit_bin_forward_1 := s/^  BIN_FORWARD_DEPTH : 2;/  BIN_FORWARD_DEPTH : 1;/
model_expect_bin_forward_1 := undefined bin data used by the rebase

model_edit_no_stale_drop := s/^  STALE_DROP : 1;/  STALE_DROP : 0;/
model_expect_no_stale_drop := discarded count read from an entering slot

model_edit_pending_at_a := s/^  PENDING_AT_R : 1;/  PENDING_AT_R : 0;/
model_expect_pending_at_a := undefined bin data used by a timestamp

model_edit_no_retire := s/^  PENDING_RETIRE : 1;/  PENDING_RETIRE : 0;/
model_expect_no_retire := clear wiped a younger count

model_edit_no_clear_skip := s/^  CLEAR_SKIP : 1;/  CLEAR_SKIP : 0;/
model_expect_no_clear_skip := undefined bin data used by a timestamp

model_edit_no_commit_wait := s/^  COMMIT_WAIT : 1;/  COMMIT_WAIT : 0;/
model_expect_no_commit_wait := pending-clear register overwritten

model_edit_no_slot_plan := s/^  SLOT_PLAN : 1;/  SLOT_PLAN : 0;/
model_expect_no_slot_plan := timestamp waits more than one cycle

# BUILD AND RUN
.PHONY: model model-always

model: $(foreach variant,$(MODEL_VARIANTS),$(MODEL_DIR)/$(variant).result)
	@cat $^

$(MODEL_DIR)/%.m: $(MODEL_SOURCE) model/model.mk
	mkdir -p $(@D)
	echo '-- Generated from $(MODEL_SOURCE) by model/model.mk, variant $*.' > $@
	sed -e '$(model_edit_$*)' $< >> $@
	if [ -n '$(model_edit_$*)' ] && tail -n +2 $@ | cmp -s - $<; then echo 'variant $* changes nothing' >&2; exit 1; fi

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	$(MODEL_RUMUR) $< -o $@

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A time-out or crash fails every variant. The good model must report no
# error, and a broken one must stop on the error that its switch causes.
$(MODEL_DIR)/%.result: $(MODEL_DIR)/%.verifier model-always
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_DIR)/$*.log 2>&1; rc=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -oE '[0-9]+ states, [0-9]+ rules fired' $(MODEL_DIR)/$*.log | head -1); \
	if [ -z '$(model_expect_$*)' ]; then \
	  if [ $$rc -eq 0 ] && grep -q 'No error found' $(MODEL_DIR)/$*.log; then verdict=pass; else verdict=FAIL; fi; \
	else \
	  if [ $$rc -ne 0 ] && [ $$rc -ne 124 ] && grep -qF '$(model_expect_$*)' $(MODEL_DIR)/$*.log; then verdict=pass; else verdict=FAIL; fi; \
	fi; \
	echo "$* $$verdict exit=$$rc $${seconds}s $$states" | tee $@; \
	[ $$verdict = pass ] || { rm -f $@; exit 1; }

model-always:

.PRECIOUS: $(MODEL_DIR)/%.m $(MODEL_DIR)/%.c $(MODEL_DIR)/%.verifier
