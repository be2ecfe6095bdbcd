# project checks outside sign-off
CHECKS_DIR ?= $(BUILD)/checks
CHECK_TIMEOUT ?= 900
CHECK_OPTIONS = --timescale 1ns/1ps --threads $(TOOL_THREADS)
SCAN_TB ?= sim/scan_shift_tb.sv
RESET_TB ?= sim/reset_x_tb.sv

.PHONY: scan-shift scan-shift-bad scan-shift-bad-swap scan-shift-bad-gate reset-x reset-x-bad

# scan shift
# The routed netlist and the chain list are read where the layout stages left
# them and are not prerequisites, because make would otherwise redo every
# stage whose database has been cleaned away. A missing file fails the check.
SCAN_NETLIST ?= $(BUILD)/final.v
SCAN_CHAINS ?= $(BUILD)/scan_chains.txt
SCAN_DIR ?= $(CHECKS_DIR)/scan_shift
SCAN_BAD_DIR ?= $(CHECKS_DIR)/scan_shift_bad
SCAN_BREAK_CHAIN ?= 3
SCAN_BREAK ?= --swap 1000 1100
SCAN_BAD_GATE_DIR ?= $(CHECKS_DIR)/scan_shift_bad_gate
SCAN_BREAK_GATE ?= queue[7].bank.gate.gate

define scan_shift
mkdir -p $(2) && python3 flow/scan_bench.py $(1) $(SCAN_CHAINS) $(2) || exit 1; \
start=$$(date +%s); \
timeout $(CHECK_TIMEOUT) poppy sim --top scan_shift_tb $(CHECK_OPTIONS) --cache $(2)/cache -nospecify +incdir+$(2) \
  $(2)/netlist.v $(SIM_DIR)/cells.v $(MACRO_MODELS) $(CELL_MODELS) $(SCAN_TB) > $(2)/shift.log 2>&1; \
status=$$?; \
grep -E '^(chain [0-9]+ |SCAN SHIFT|ERROR)' $(2)/shift.log; \
echo "scan shift: simulator exit $$status after $$(($$(date +%s) - start)) s"
endef

# A broken copy must fail on the chains that scan_break.py names, and on no
# other, with the run complete.
define scan_shift_broken
$(call scan_shift,$(1)/final.v,$(1)); \
expected=$$(cat $(1)/expected.txt); \
test $$status -ne 0 && grep -q "SCAN SHIFT FAIL: $$(echo $$expected | wc -w) of" $(1)/shift.log || exit 1; \
for chain in $$expected; do grep -q '^chain '$$chain' .*: FAIL$$' $(1)/shift.log || exit 1; done
endef

scan-shift: $(SIM_DIR)/cells.v flow/scan_bench.py $(SCAN_TB)
	@$(call scan_shift,$(SCAN_NETLIST),$(SCAN_DIR)); \
	  test $$status -eq 0 && grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/shift.log

scan-shift-bad: scan-shift-bad-swap scan-shift-bad-gate

scan-shift-bad-swap: $(SIM_DIR)/cells.v flow/scan_bench.py $(SCAN_TB) tests/scan_break.py
	@python3 tests/scan_break.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_BAD_DIR)/final.v \
	  --chain $(SCAN_BREAK_CHAIN) $(SCAN_BREAK) --expect $(SCAN_BAD_DIR)/expected.txt
	@$(call scan_shift_broken,$(SCAN_BAD_DIR)); \
	  echo "scan shift: broken chain $(SCAN_BREAK_CHAIN) found"

scan-shift-bad-gate: $(SIM_DIR)/cells.v flow/scan_bench.py $(SCAN_TB) tests/scan_break.py
	@python3 tests/scan_break.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_BAD_GATE_DIR)/final.v \
	  --lose-test-enable '$(SCAN_BREAK_GATE)' --expect $(SCAN_BAD_GATE_DIR)/expected.txt
	@$(call scan_shift_broken,$(SCAN_BAD_GATE_DIR)); \
	  echo "scan shift: lost test enable of $(SCAN_BREAK_GATE) found on chains" $$expected

# reset from an unknown state
RESET_DIR ?= $(CHECKS_DIR)/reset_x
RESET_BAD_DIR ?= $(CHECKS_DIR)/reset_x_bad
RESET_BREAK_FILE ?= rtl/rss_ahb.v
RESET_BREAK_REGISTERS ?= hreadyout hresp

define reset_x
mkdir -p $(2); \
start=$$(date +%s); \
timeout $(CHECK_TIMEOUT) poppy sim --top reset_x_tb $(CHECK_OPTIONS) --cache $(2)/cache \
  $(1) $(MACRO_MODELS) $(CELL_MODELS) $(RESET_TB) > $(2)/reset.log 2>&1; \
status=$$?; \
grep -E '^(output |AHB |RESET X|ERROR)' $(2)/reset.log; \
echo "reset x: simulator exit $$status after $$(($$(date +%s) - start)) s"
endef

reset-x: $(RTL_FILES) $(MACRO_MODELS) $(CELL_MODELS) $(RESET_TB)
	@$(call reset_x,$(RTL_FILES),$(RESET_DIR)); \
	  test $$status -eq 0 && grep -q '^RESET X PASS' $(RESET_DIR)/reset.log

# Each register's reset is removed in a copy of its own, and each copy must fail.
reset-x-bad: $(addprefix reset-x-bad-,$(RESET_BREAK_REGISTERS))

reset-x-bad-%: $(RTL_FILES) $(MACRO_MODELS) $(CELL_MODELS) $(RESET_TB) tests/reset_break.py
	@python3 tests/reset_break.py $(RESET_BAD_DIR)/$*/$(notdir $(RESET_BREAK_FILE)) \
	  --file $(RESET_BREAK_FILE) --register $*
	@$(call reset_x,$(patsubst $(RESET_BREAK_FILE),$(RESET_BAD_DIR)/$*/$(notdir $(RESET_BREAK_FILE)),$(RTL_FILES)),$(RESET_BAD_DIR)/$*); \
	  test $$status -ne 0 && grep -q 'RESET X FAIL' $(RESET_BAD_DIR)/$*/reset.log \
	  && grep -q '^output .*: FAIL$$' $(RESET_BAD_DIR)/$*/reset.log \
	  && echo "reset x: missing reset of $* found"
