DESIGN_JSON ?= design.json
SYNTH_DIR ?= build/rss
FLOW_HOME ?= /opt/orfs/flow
TOOL_THREADS ?= 4

design_field = $(shell python3 -c 'import json; value = json.load(open("$(DESIGN_JSON)"))$(1); print(" ".join(value) if isinstance(value, list) else value)')
TOP := $(call design_field,["top"])
RTL_FILES := $(call design_field,["files"])
BENCH_TOP := $(call design_field,["bench"]["top"])
BENCH_FILES := $(call design_field,["bench"]["files"])
MACRO_MODELS := rtl/fakeram7_256x34_model.v
CELL_MODELS := $(wildcard sim/*.v)

ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
SRAM_LIB := $(ASAP7_LIB)/fakeram7_256x34.lib

# synthesis
SYNTH_SDC ?= constraints/rss_func.sdc
$(SYNTH_DIR)/synth.v: tools/synth.tcl flow/grade.tcl $(SYNTH_SDC) $(DESIGN_JSON) $(RTL_FILES)
	mkdir -p $(SYNTH_DIR)/reports
	gatesyn tools/synth.tcl $(DESIGN_JSON) $(SYNTH_DIR) $(SYNTH_SDC) > $(SYNTH_DIR)/reports/synth.log 2>&1 \
	  || (tail -20 $(SYNTH_DIR)/reports/synth.log; exit 1)
	grep -E 'FLOW-04[0-2]' $(SYNTH_DIR)/reports/synth.log
	! grep -E 'SDC-006|SDC-002\] [^ ]*(constraints|flow)/' $(SYNTH_DIR)/reports/synth.log || (rm -f $@; exit 1)

.PHONY: synth
synth: $(SYNTH_DIR)/synth.v

# equivalence
# The checker refuses paths through symbolic links and inputs in its own
# folder, so it runs in the real folder behind build/ with its inputs in in/.
# Scan outputs are dropped on both sides, and the job holds scan_en low.
EQUIV_NETLIST ?= $(SYNTH_DIR)/synth.v
EQUIV_DIR ?= $(SYNTH_DIR)/equiv
comma := ,
space := $() $()

$(SYNTH_DIR)/ref.v: $(DESIGN_JSON) $(RTL_FILES)
	mkdir -p $(SYNTH_DIR)/reports
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(SS_LIBS) $(SRAM_LIB)) --remove-port scan_out \
	  --threads $(TOOL_THREADS) --findings $(SYNTH_DIR)/reports/ref_findings.txt -o $@ $(RTL_FILES)

.PHONY: equiv
equiv: $(SYNTH_DIR)/ref.v $(SYNTH_DIR)/synth.v $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	cp $(SYNTH_DIR)/ref.v $(SYNTH_DIR)/ref.v.boxes $(EQUIV_DIR)/in/
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	python3 tools/drop_outputs.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v $(TOP) scan_out
	sed -e "s|@TOP@|$(TOP)|" -e "s|@LIBERTY@|$(subst $(space),$(comma)$(space),$(strip $(SS_LIBS) $(SRAM_LIB)))|" tools/eqcheck.yaml > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && eqcheck --config job.yaml

# simulation
SIM_DIR ?= $(SYNTH_DIR)/sim
SIM_ARGS ?= +test=workload
SIM_PERIOD ?= +period_ns=1.176
SIM_SEED ?= 1
# monitors that run as tops of their own beside the bench, and their files
SIM_TOPS ?=
SIM_FILES ?=
SIM_LOG ?= $(SIM_DIR)/rtl.log
SIM_OPTIONS = --top $(BENCH_TOP) $(addprefix --top ,$(SIM_TOPS)) --timescale 1ns/1ps --threads $(TOOL_THREADS) --cache $(SIM_DIR)/cache

.PHONY: sim sim-gates sim-seeds
sim: $(RTL_FILES) $(BENCH_FILES) $(SIM_FILES)
	mkdir -p $(SIM_DIR)
	poppy sim $(SIM_OPTIONS) $(RTL_FILES) $(MACRO_MODELS) $(CELL_MODELS) $(BENCH_FILES) $(SIM_FILES) \
	  $(SIM_ARGS) $(SIM_PERIOD) > $(SIM_LOG) 2>&1; status=$$?; tail -12 $(SIM_LOG); \
	  test $$status -eq 0 && grep -q '^BENCH PASS' $(SIM_LOG) && ! grep -q '^BENCH FAIL' $(SIM_LOG)

# One run for each of SIM_SEEDS, SIM_JOBS at a time on one thread each, into
# $(SIM_DIR)/seeds/$(SIM_TAG)_SEED.log. A first run fills the compile cache,
# which the others then only read. The runs' verdicts are not judged here.
SIM_SEEDS ?= $(shell seq 1 100)
SIM_JOBS ?= 6
SIM_TAG ?= run
SIM_ONE = poppy sim --top $(BENCH_TOP) --timescale 1ns/1ps --threads 1 --cache $(SIM_DIR)/cache_$(SIM_TAG) \
  $(RTL_FILES) $(MACRO_MODELS) $(CELL_MODELS) $(BENCH_FILES) $(SIM_ARGS) $(SIM_PERIOD)
sim-seeds: $(RTL_FILES) $(BENCH_FILES)
	rm -rf $(SIM_DIR)/seeds/$(SIM_TAG)_* && mkdir -p $(SIM_DIR)/seeds
	$(SIM_ONE) +seed=0 > $(SIM_DIR)/seeds/$(SIM_TAG)_warm.log 2>&1 || true
	printf '%s\n' $(SIM_SEEDS) | xargs -P $(SIM_JOBS) -I@ sh -c '$(SIM_ONE) +seed=@ > $(SIM_DIR)/seeds/$(SIM_TAG)_@.log 2>&1; true'
	rm -rf $(SIM_DIR)/seeds/$(SIM_TAG)_warm.log $(SIM_DIR)/cache_$(SIM_TAG)

$(SIM_DIR)/cells.v:
	mkdir -p $(SIM_DIR)
	gatesyn models $(addprefix --lib ,$(SS_LIBS)) -o $@

# The netlist starts from drawn register values, because its gates can hold an
# unknown value through reset where the RTL resolves it.
sim-gates: $(SYNTH_DIR)/synth.v $(SIM_DIR)/cells.v $(BENCH_FILES)
	poppy sim $(SIM_OPTIONS) --two-state=random:$(SIM_SEED) --two-state-module rss -nospecify \
	  $(SYNTH_DIR)/synth.v $(SIM_DIR)/cells.v $(MACRO_MODELS) $(CELL_MODELS) $(BENCH_FILES) \
	  $(SIM_ARGS) $(SIM_PERIOD) > $(SIM_DIR)/gates.log 2>&1; status=$$?; tail -12 $(SIM_DIR)/gates.log; \
	  test $$status -eq 0 && grep -q '^BENCH PASS' $(SIM_DIR)/gates.log && ! grep -q '^BENCH FAIL' $(SIM_DIR)/gates.log
