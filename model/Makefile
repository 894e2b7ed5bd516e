BUILD ?= ../build/model
RUMUR ?= rumur
CC ?= gcc
PYTHON ?= python3
THREADS ?= 4
TIME_LIMIT ?= 300

MODELS := lane_link queue_state

# each pair is model:constant, run with the constant set to false and expected to fail
BROKEN := lane_link:WAIT_ACK_LOW lane_link:CLEAR_ON_ACK lane_link:HOLD_CYCLE lane_link:RESET_SPANS_PEER \
    lane_link:ACK_LOW_IN_RESET \
    queue_state:BYPASS queue_state:CHOICE_SPACING
BROKEN_ENCODERS := crc coset scrambler marker payload

.PHONY: all models broken python cases clean
.PRECIOUS: $(BUILD)/%.c $(BUILD)/%

all: models python

models: $(MODELS:%=$(BUILD)/%.pass)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --quiet --deadlock-detection stuck --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

$(BUILD)/%.pass: $(BUILD)/%
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(BUILD)/$*.log | tail -1); \
	if [ $$status -eq 124 ]; then echo "$*: FAIL, over $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	  grep -A2 'error trace for' $(BUILD)/$*.log; echo "$*: FAIL (exit $$status), see $(BUILD)/$*.log"; exit 1; fi; \
	echo "$*: pass, $$states in $$seconds s" | tee $@

# the models with one rule removed must find a counterexample
broken: | $(BUILD)
	@for pair in $(BROKEN); do \
	  model=$${pair%%:*}; constant=$${pair##*:}; name=$$model-no-$$constant; \
	  sed "s/^\( *$$constant : \)true;/\1false;/" $$model.m > $(BUILD)/$$name.m; \
	  grep -q "^ *$$constant : false;" $(BUILD)/$$name.m || { echo "$$name: constant not found"; exit 1; }; \
	  $(RUMUR) --quiet --deadlock-detection stuck --threads $(THREADS) --output $(BUILD)/$$name.c $(BUILD)/$$name.m || exit 1; \
	  $(CC) -std=c11 -O2 -mcx16 -o $(BUILD)/$$name $(BUILD)/$$name.c -lpthread || exit 1; \
	  timeout $(TIME_LIMIT) $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q 'error trace for' $(BUILD)/$$name.log; then \
	    echo "$$name: counterexample found as expected: $$(grep -A2 'error trace for' $(BUILD)/$$name.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	  else echo "$$name: FAIL, no counterexample (exit $$status)"; exit 1; fi; \
	done
	@for encoder in $(BROKEN_ENCODERS); do \
	  if $(PYTHON) test_model.py --broken $$encoder > $(BUILD)/python-broken-$$encoder.log 2>&1; then \
	    echo "python model with a broken $$encoder: FAIL, self-test passed"; exit 1; fi; \
	  echo "python model with a broken $$encoder: self-test fails as expected: $$(tail -1 $(BUILD)/python-broken-$$encoder.log)"; \
	done

python:
	$(PYTHON) test_model.py

cases:
	$(PYTHON) make_cases.py --output ../tests/cases

clean:
	rm -rf $(BUILD)
