# Reference model, test vectors and model checking

MODEL_BUILD := $(BUILD)/model
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
RUMUR ?= rumur
RUMUR_FLAGS := --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuck
MODEL_CFLAGS := -O2 -mcx16
MURPHI_MODELS := noc_message noc_alloc

.PHONY: model model-drain model-unit model-cases model-cases-check

# check both Murphi models, each within the time limit
model: $(MURPHI_MODELS:%=$(MODEL_BUILD)/%.checker)
	@status=0; \
	for name in $(MURPHI_MODELS); do \
	  model/murphi/check.sh $(MODEL_BUILD)/$$name.checker $(MODEL_BUILD)/$$name.log $(MODEL_TIME_LIMIT) || status=1; \
	done; \
	exit $$status

# message model with the drain property, which takes longer than the limit
model-drain: $(MODEL_BUILD)/noc_message_drain.checker
	model/murphi/check.sh $< $(MODEL_BUILD)/noc_message_drain.log 3600

$(MODEL_BUILD)/noc_message_drain.m: model/murphi/noc_message.m model/murphi/noc_message_drain.m
	@mkdir -p $(@D)
	cat $^ > $@

$(MODEL_BUILD)/%.c: model/murphi/%.m
	@mkdir -p $(@D)
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found (apt-get install -y rumur)"; exit 1; }
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/noc_message_drain.c: $(MODEL_BUILD)/noc_message_drain.m
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found (apt-get install -y rumur)"; exit 1; }
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.checker: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# Python reference model
model-unit:
	cd model && $(PYTHON) -m unittest -v

model-cases:
	$(PYTHON) model/gen_cases.py

model-cases-check:
	$(PYTHON) model/gen_cases.py --check
