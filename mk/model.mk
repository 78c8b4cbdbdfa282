# Reference model, test vectors and model checking

MODEL_BUILD := $(BUILD)/model
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
RUMUR ?= rumur
RUMUR_FLAGS := --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuck
MODEL_CFLAGS := -O2 -mcx16
MURPHI_MODELS := noc_message noc_message_reset_deny noc_alloc
RUMUR_FOUND := command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found (apt-get install -y rumur)"; exit 1; }

.PHONY: model model-bad model-drain model-unit model-unit-bad model-cases model-cases-check

# check both Murphi models, the message model twice, each run within the time limit
model: $(MURPHI_MODELS:%=$(MODEL_BUILD)/%.checker)
	@status=0; \
	for name in $(MURPHI_MODELS); do \
	  model/murphi/check.sh $(MODEL_BUILD)/$$name.checker $(MODEL_BUILD)/$$name.log $(MODEL_TIME_LIMIT) || status=1; \
	done; \
	exit $$status

# message model with the denials at the reset tile
$(MODEL_BUILD)/noc_message_reset_deny.m: model/murphi/noc_message.m
	@mkdir -p $(@D)
	sed 's/^  DENY_TILE: 0;$$/  DENY_TILE: RESET_TILE;/' $< > $@
	@if cmp -s $< $@; then echo "model: the sed left $@ unchanged"; rm -f $@; exit 1; fi

$(MODEL_BUILD)/noc_message_reset_deny.c: $(MODEL_BUILD)/noc_message_reset_deny.m
	@$(RUMUR_FOUND)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

# message model with the drain property, which takes longer than the limit
model-drain: $(MODEL_BUILD)/noc_message_drain.checker
	model/murphi/check.sh $< $(MODEL_BUILD)/noc_message_drain.log 3600

$(MODEL_BUILD)/noc_message_drain.m: model/murphi/noc_message.m model/murphi/noc_message_drain.m
	@mkdir -p $(@D)
	cat $^ > $@

$(MODEL_BUILD)/%.c: model/murphi/%.m
	@mkdir -p $(@D)
	@$(RUMUR_FOUND)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/noc_message_drain.c: $(MODEL_BUILD)/noc_message_drain.m
	@$(RUMUR_FOUND)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.checker: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# Broken variants. Each is a sed on a copy of one model, and its checker must
# report the error given beside it, so that a model which can't fail is seen.
MODEL_BAD_BUILD := $(MODEL_BUILD)/bad
MODEL_BAD := noc_message_credit noc_message_generation noc_message_deadlock \
             noc_alloc_credit noc_alloc_owner noc_alloc_starve

# mesh and chiplet credits returned twice
bad_noc_message_credit_model := noc_message
bad_noc_message_credit_sed := /^procedure give_credit/,/^end;/s/ + 1;/ + 2;/
bad_noc_message_credit_error := credits conserved

# local output without the generation filter
bad_noc_message_generation_model := noc_message
bad_noc_message_generation_sed := s/f\.gen != gen\[t\]/false/
bad_noc_message_generation_error := stale response passed the generation filter

# local output that waits for two chiplet credits
bad_noc_message_deadlock_model := noc_message
bad_noc_message_deadlock_sed := s/return credit\[t\]\[LOCAL\]\[v\] > 0;/return credit[t][LOCAL][v] > 1;/
bad_noc_message_deadlock_error := deadlock

# returned credit counted twice
bad_noc_alloc_credit_model := noc_alloc
bad_noc_alloc_credit_sed := s/(credit_in\[o\]\[y\] ? 1 : 0)/(credit_in[o][y] ? 2 : 0)/
bad_noc_alloc_credit_error := output credits conserved

# head granted an output VC that another packet holds
bad_noc_alloc_owner_model := noc_alloc
bad_noc_alloc_owner_sed := s/^    if owner\[o\]\[v\] != FREE then$$/    if false then/
bad_noc_alloc_owner_error := packet tail lost, repeated or interleaved

# output arbiter that always puts input 0 last
bad_noc_alloc_starve_model := noc_alloc
bad_noc_alloc_starve_sed := s/out_pointer\[o\] := (i + 1) % INPUTS;/out_pointer[o] := 1;/
bad_noc_alloc_starve_error := input VC starved

model-bad: $(MODEL_BAD:%=$(MODEL_BAD_BUILD)/%.checker)
	@status=0; \
	$(foreach name,$(MODEL_BAD),model/murphi/check.sh $(MODEL_BAD_BUILD)/$(name).checker $(MODEL_BAD_BUILD)/$(name).log $(MODEL_TIME_LIMIT) '$(bad_$(name)_error)' || status=1; ) \
	exit $$status

# keep each variant's source beside its log
.SECONDARY: $(MODEL_BAD:%=$(MODEL_BAD_BUILD)/%.m)

$(MODEL_BAD_BUILD)/%.m: model/murphi/noc_message.m model/murphi/noc_alloc.m mk/model.mk
	@mkdir -p $(@D)
	sed '$(bad_$*_sed)' model/murphi/$(bad_$*_model).m > $@
	@if cmp -s model/murphi/$(bad_$*_model).m $@; then echo "model-bad: the sed left $* unchanged"; rm -f $@; exit 1; fi

$(MODEL_BAD_BUILD)/%.c: $(MODEL_BAD_BUILD)/%.m
	@$(RUMUR_FOUND)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

# Python reference model
model-unit:
	cd model && $(PYTHON) -m unittest -v

# Broken copies of the Python model. Each is a sed on one file of a copy, and the
# tests named beside it must fail there on their assertions, not on an error.
MODEL_UNIT_BAD_BUILD := $(MODEL_BUILD)/unit_bad
MODEL_UNIT_BAD := lock_open stage_at_once stage_keeps_body stage_drops_tail stage_drops_ready

# lock that guards no write
unit_bad_lock_open_file := noc_control.py
unit_bad_lock_open_sed := s/if self.lock and self.guarded(address):/if False:/
unit_bad_lock_open_tests := test_lock

# local input stage that forwards every flit at once
unit_bad_stage_at_once_file := noc_monitor.py
unit_bad_stage_at_once_sed := s/if staged is None and not waits:/if True:/
unit_bad_stage_at_once_tests := test_monitor.LocalInputStageTest

# boundary reset that keeps every staged flit
unit_bad_stage_keeps_body_file := noc_monitor.py
unit_bad_stage_keeps_body_sed := s/if staged is not None and not staged.tail:/if False:/
unit_bad_stage_keeps_body_tests := test_monitor.LocalInputStageTest

# boundary reset that drops a staged tail too
unit_bad_stage_drops_tail_file := noc_monitor.py
unit_bad_stage_drops_tail_sed := s/if staged is not None and not staged.tail:/if staged is not None:/
unit_bad_stage_drops_tail_tests := test_monitor.LocalInputStageTest

# boundary reset that drops the staged flit it should write in its first cycle
unit_bad_stage_drops_ready_file := noc_monitor.py
unit_bad_stage_drops_ready_sed := s/written = self._write(self._release())/written = self._release() and None/
unit_bad_stage_drops_ready_tests := test_monitor.LocalInputStageTest

.PHONY: $(MODEL_UNIT_BAD:%=model-unit-bad-%)

model-unit-bad: $(MODEL_UNIT_BAD:%=model-unit-bad-%)

$(MODEL_UNIT_BAD:%=model-unit-bad-%): model-unit-bad-%:
	@echo "model-unit-bad: $* ($(unit_bad_$*_file): $(unit_bad_$*_sed))"
	@rm -rf $(MODEL_UNIT_BAD_BUILD)/$* && mkdir -p $(MODEL_UNIT_BAD_BUILD)/$*
	@cp model/*.py $(MODEL_UNIT_BAD_BUILD)/$*/
	@sed -i '$(unit_bad_$*_sed)' $(MODEL_UNIT_BAD_BUILD)/$*/$(unit_bad_$*_file)
	@if cmp -s model/$(unit_bad_$*_file) $(MODEL_UNIT_BAD_BUILD)/$*/$(unit_bad_$*_file); then \
	  echo "model-unit-bad: the sed left $(unit_bad_$*_file) unchanged for $*"; exit 1; fi
	@if cd $(MODEL_UNIT_BAD_BUILD)/$* && $(PYTHON) -m unittest $(unit_bad_$*_tests) > unittest.log 2>&1; then \
	  echo "model-unit-bad: $(unit_bad_$*_tests) passed the $* copy"; exit 1; fi
	@grep -E "^FAIL:" $(MODEL_UNIT_BAD_BUILD)/$*/unittest.log | sed 's/ (.*//' | sort | uniq -c
	@grep -E "^Ran|^FAILED" $(MODEL_UNIT_BAD_BUILD)/$*/unittest.log
	@if grep -q -E "^ERROR:" $(MODEL_UNIT_BAD_BUILD)/$*/unittest.log; then \
	  grep -E "^ERROR:" $(MODEL_UNIT_BAD_BUILD)/$*/unittest.log; \
	  echo "model-unit-bad: $(unit_bad_$*_tests) raised errors on the $* copy"; exit 1; fi
	@if ! grep -q -E "^FAIL:" $(MODEL_UNIT_BAD_BUILD)/$*/unittest.log; then \
	  echo "model-unit-bad: $(unit_bad_$*_tests) failed on the $* copy without a failed assertion"; exit 1; fi
	@echo "model-unit-bad: $(unit_bad_$*_tests) failed on the $* copy as they should"

model-cases:
	$(PYTHON) model/gen_cases.py

model-cases-check:
	$(PYTHON) model/gen_cases.py --check
