BUILD ?= ../build/model
THREADS ?= 2
TIME_LIMIT ?= 600
CFLAGS = -std=gnu11 -O2 -mcx16

MODELS = slot_schedule ordering
BOUND_ordering = 30
FAULTS_slot_schedule = 1 2 3 4 5
FAULTS_ordering = 1 2 3 4 7

.PHONY: all faults clean FORCE
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.pass)

model_of = $(subst _$(lastword $(subst _, ,$(1))),,$(1))
bound = $(if $(BOUND_$(1)),--bound $(BOUND_$(1)))

$(BUILD)/%.c: %.m
	@mkdir -p $(BUILD)
	rumur --quiet --threads $(THREADS) $(call bound,$*) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# The checker exits non-zero on an error. A time-out or a summary without
# "No error found" fails the run as well.
$(BUILD)/%.pass: $(BUILD)/% FORCE
	@rm -f $@
	@status=0; timeout $(TIME_LIMIT) $< --colour off > $(BUILD)/$*.log 2>&1 || status=$$?; \
	grep -E '^[[:space:]]+[0-9]+ states, ' $(BUILD)/$*.log | sed 's/^[[:space:]]*/$*: /'; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	  grep -E 'failed|error' $(BUILD)/$*.log | grep -v '^[[:space:]]*thread' | head -5; \
	  echo "$*: FAILED (exit $$status), see $(BUILD)/$*.log"; exit 1; \
	fi
	@echo "$*: no error found"
	@touch $@

# Every broken variant must be caught.
faults: $(foreach m,$(MODELS),$(foreach n,$(FAULTS_$(m)),$(BUILD)/faults/$(m)_$(n).caught))

.SECONDEXPANSION:
$(BUILD)/faults/%.m: $$(call model_of,$$*).m
	@mkdir -p $(BUILD)/faults
	sed 's/^  FAULT: 0;/  FAULT: $(lastword $(subst _, ,$*));/' $< > $@

$(BUILD)/faults/%.caught: $(BUILD)/faults/% FORCE
	@rm -f $@
	@status=0; timeout $(TIME_LIMIT) $< --colour off > $(BUILD)/faults/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ] || grep -q 'No error found' $(BUILD)/faults/$*.log; then \
	  echo "$*: variant NOT caught (exit $$status)"; exit 1; \
	fi; \
	echo "$*: caught, $$(grep -E 'failed|Assertion|undefined' $(BUILD)/faults/$*.log | head -1 | sed 's/^[[:space:]]*//')"
	@touch $@

$(BUILD)/faults/%.c: $(BUILD)/faults/%.m
	rumur --quiet --threads $(THREADS) $(call bound,$(call model_of,$*)) --output $@ $<

FORCE:

clean:
	rm -rf $(BUILD)
