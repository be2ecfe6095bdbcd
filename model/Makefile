BUILD ?= ../build/model
RUMUR ?= rumur
CC ?= cc
THREADS ?= 2

RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuck --value-type int16_t --pack-state off
CFLAGS := -O2 -mcx16 -pthread

.PHONY: all exchange pipeline counterexamples clean
.SECONDARY:

all: exchange pipeline counterexamples

exchange: $(BUILD)/exchange.pass $(BUILD)/exchange_share.pass $(BUILD)/exchange_reset.pass
pipeline: $(BUILD)/pipeline.pass $(BUILD)/pipeline_delay4.pass

counterexamples: $(BUILD)/exchange_nocap.fail $(BUILD)/exchange_deadline.fail \
  $(BUILD)/exchange_late.fail $(BUILD)/exchange_firstslot.fail \
  $(BUILD)/pipeline_rewind.fail $(BUILD)/pipeline_refuse.fail \
  $(BUILD)/pipeline_delay5.fail

# variants, each a few constants changed
exchange_share_edit := -e 's/^  NDESC: 2;/  NDESC: 3;/' -e 's/^  RESETS: 1;/  RESETS: 0;/'
exchange_reset_edit := -e 's/^  DEPTH: 2;/  DEPTH: 1;/' \
  -e 's/^  FIRST_SLOT_GRANTS: true;/  FIRST_SLOT_GRANTS: false;/'
exchange_nocap_edit := -e 's/^  CAP: 1;/  CAP: 2;/' -e 's/^  NDESC: 2;/  NDESC: 3;/' \
  -e 's/^  RESETS: 1;/  RESETS: 0;/'
exchange_deadline_edit := -e 's/^  DEADLINE_BEFORE_PULSE: true;/  DEADLINE_BEFORE_PULSE: false;/'
exchange_late_edit := -e 's/^  WORDS_WITHIN_SLOT: true;/  WORDS_WITHIN_SLOT: false;/' \
  -e 's/^  RESETS: 1;/  RESETS: 0;/'
exchange_firstslot_edit := -e 's/^  DEPTH: 2;/  DEPTH: 1;/'
pipeline_delay4_edit := -e 's/^  ACCEPT_DELAY: 2;/  ACCEPT_DELAY: 4;/'
pipeline_delay5_edit := -e 's/^  ACCEPT_DELAY: 2;/  ACCEPT_DELAY: 5;/'
pipeline_rewind_edit := -e 's/^  REWIND: 4;/  REWIND: 0;/'
pipeline_refuse_edit := -e 's/^  REFUSE: false;/  REFUSE: true;/'

expect_exchange_nocap := grant share
expect_exchange_deadline := next-slot offer while the current one waits
expect_exchange_late := delivery without a link credit
expect_exchange_firstslot := relay queue within its reservations
expect_pipeline_rewind := read of an unwritten entry
expect_pipeline_refuse := read data under another uplink
expect_pipeline_delay5 := read of an unwritten entry

$(BUILD)/exchange.m: exchange.m
	@mkdir -p $(BUILD)
	cp $< $@

$(BUILD)/pipeline.m: pipeline.m
	@mkdir -p $(BUILD)
	cp $< $@

$(BUILD)/exchange%.m: exchange.m Makefile
	@mkdir -p $(BUILD)
	sed -e '' $(exchange$*_edit) $< > $@

$(BUILD)/pipeline%.m: pipeline.m Makefile
	@mkdir -p $(BUILD)
	sed -e '' $(pipeline$*_edit) $< > $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --quiet $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $<

$(BUILD)/%.pass: $(BUILD)/%.bin
	@echo "$*:"
	@start=$$(date +%s); ./$< > $(BUILD)/$*.out 2>&1; status=$$?; \
	  grep -E 'states, |cover' $(BUILD)/$*.out; \
	  echo "	$$(( $$(date +%s) - start )) s elapsed"; \
	  if [ $$status -ne 0 ]; then grep -A2 'error trace for' $(BUILD)/$*.out; exit 1; fi
	@touch $@

$(BUILD)/%.fail: $(BUILD)/%.bin
	@echo "$*:"
	@if ./$< > $(BUILD)/$*.out 2>&1; then echo "	no counterexample"; exit 1; fi
	@grep -A2 'error trace for' $(BUILD)/$*.out | tail -1
	@grep -q '$(expect_$*)' $(BUILD)/$*.out
	@touch $@

clean:
	rm -rf $(BUILD)
