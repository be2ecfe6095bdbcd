# rss64: the release 1.1 function at 64 racks, a level of its own
# Its sources are a copy of rtl/, tb/ and the scan and reset benches, with
# rss64/*.patch applied. Its layout runs the stages of the Makefile in its own build folder,
# with the settings of rss64/settings.tcl.
R64_BUILD := build/rss64
R64_SRC := $(R64_BUILD)/src
R64_JSON := rss64/design.json
R64_PATCHES := rss64/rtl.patch rss64/tb.patch rss64/sim.patch
R64_SETTINGS := rss64/settings.tcl
R64_CONFIG := signoff/rss64.toml
R64_MAKE = $(MAKE) --no-print-directory BUILD=$(R64_BUILD) DESIGN_JSON=$(R64_JSON) SYNTH_DIR=$(R64_BUILD) \
  LEVEL=rss64 LEVEL_SETTINGS=$(R64_SETTINGS) CHECKS_DIR=$(R64_BUILD)/checks \
  SCAN_TB=$(R64_SRC)/sim/scan_shift_tb.sv RESET_TB=$(R64_SRC)/sim/reset_x_tb.sv

.PHONY: rss64-source rss64-synth rss64-place rss64-layout rss64-check rss64-flow-checks rss64-equiv \
  rss64-check-routed rss64-scan-shift rss64-reset-x rss64-checks rss64-signoff rss64-views rss64-views-check

# patched copy
# A file is replaced only when its contents change, so that a new date alone
# starts no synthesis.
$(R64_SRC)/patched.stamp: $(wildcard rtl/*.v tb/*.sv) $(R64_PATCHES) sim/reset_x_tb.sv sim/scan_shift_tb.sv
	rm -rf $(R64_BUILD)/patching && mkdir -p $(R64_BUILD)/patching/sim $(R64_SRC)
	cp -r rtl tb $(R64_BUILD)/patching/
	cp sim/reset_x_tb.sv sim/scan_shift_tb.sv $(R64_BUILD)/patching/sim/
	for file in $(R64_PATCHES); do patch -s -p1 -d $(R64_BUILD)/patching < $$file || exit 1; done
	cd $(R64_BUILD)/patching && for file in rtl/* tb/* sim/*; do \
	  mkdir -p ../src/$$(dirname $$file); cmp -s $$file ../src/$$file || cp $$file ../src/$$file; done
	rm -rf $(R64_BUILD)/patching
	touch $@

rss64-source: $(R64_SRC)/patched.stamp

# synthesis and layout
rss64-synth: $(R64_SRC)/patched.stamp
	@$(R64_MAKE) synth

rss64-place: rss64-synth
	@$(R64_MAKE) dplace

rss64-layout: rss64-synth
	@$(R64_MAKE) $(R64_BUILD)/final.gds $(R64_BUILD)/final.v

# hand-off views, named rss64
rss64-views: rss64-layout
	@$(R64_MAKE) views

# slow model against the routed block at three ports
rss64-views-check: rss64-views
	@$(R64_MAKE) views-check

# checks of the placed design
rss64-check: rss64-place
	@$(R64_MAKE) check

rss64-flow-checks: rss64-place
	@$(R64_MAKE) flow-checks

# The placed netlist is written by the flow checks.
rss64-equiv: rss64-place
	@$(R64_MAKE) equiv EQUIV_NETLIST=$(R64_BUILD)/dplace_logic.v

# own checks of the routed design
rss64-check-routed: rss64-layout
	@$(R64_MAKE) check-routed

rss64-scan-shift: rss64-layout
	@$(R64_MAKE) scan-shift

rss64-reset-x: $(R64_SRC)/patched.stamp
	@$(R64_MAKE) reset-x

rss64-checks:
	@status=0; \
	  $(MAKE) --no-print-directory rss64-check || status=1; \
	  $(MAKE) --no-print-directory rss64-check-routed || status=1; \
	  $(MAKE) --no-print-directory rss64-scan-shift || status=1; \
	  $(MAKE) --no-print-directory rss64-reset-x || status=1; \
	  exit $$status

# whole sign-off, then the own checks
rss64-signoff: rss64-layout rss64-views
	@status=0; \
	  signoff run $(R64_CONFIG) --out build/signoff/rss64 -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	  $(MAKE) --no-print-directory rss64-checks || status=1; \
	  exit $$status

# sustained throughput
# The workload at the rated load and the saturated run, each with the count
# of what every transmit port does (tests/rss64_port_usage.sv). The
# saturated run misses its bounds (signoff/pending), so this target fails
# until that is mended.
R64_SUSTAIN := build/rss64_sustain
R64_SIM = $(R64_MAKE) --no-print-directory SIM_DIR=$(R64_SUSTAIN)
.PHONY: rss64-sustained rss64-seeds rss64-traces rss64-traces-bad

rss64-sustained: $(R64_SRC)/patched.stamp
	@status=0; for run in workload workload_saturated; do \
	  echo "== $$run"; \
	  $(R64_SIM) sim SIM_TOPS=rss_port_usage SIM_FILES=tests/rss64_port_usage.sv SIM_LOG=$(R64_SUSTAIN)/$$run.log \
	    SIM_ARGS="+test=$$run +port_usage=$(R64_SUSTAIN)/$$run.usage" > /dev/null || status=1; \
	  grep -E '^(FIGURE|ERROR|BENCH)' $(R64_SUSTAIN)/$$run.log; \
	done; \
	python3 tests/port_usage.py $(R64_SUSTAIN)/workload.usage 17 48 || status=1; \
	python3 tests/port_usage.py $(R64_SUSTAIN)/workload_saturated.usage 65 96 || status=1; \
	exit $$status

# seeds 1 to 100 of the sustained runs
R64_SPREAD_RUNS := workload workload_off workload_window workload_saturated

rss64-seeds: $(R64_SRC)/patched.stamp
	@status=0; for run in $(R64_SPREAD_RUNS); do \
	  $(R64_SIM) sim-seeds SIM_TAG=$$run SIM_ARGS=+test=$$run > /dev/null || status=1; \
	  python3 tests/seed_spread.py $(R64_SUSTAIN)/seeds $$run || status=1; \
	done; exit $$status

# port traces of the RTL in the project's simulator and in Verilator, and of
# the flattened RTL in Verilator, compared byte for byte
R64_TRACES := build/rss64_traces
R64_TRACE_RUNS := workload workload_window workload_off
R64_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(R64_JSON)"))["files"]))')
R64_BENCH = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(R64_JSON)"))["bench"]["files"]))')
R64_MODELS := $(R64_SRC)/rtl/fakeram7_256x34_model.v sim/ICGx1_ASAP7_75t_R.v
VERILATE = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MULTITOP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 -o bench

R64_FLATTEN = read_verilog -sv -lib $(R64_MODELS); read_slang --top rss64 --ignore-assertions $(R64_RTL); \
  hierarchy -top rss64; proc; flatten; opt_clean; write_verilog -noattr $(R64_TRACES)/flat.v

$(R64_TRACES)/flat.v: $(R64_SRC)/patched.stamp
	mkdir -p $(R64_TRACES)
	yosys -q -l $(R64_TRACES)/flat.log -p '$(R64_FLATTEN)'

$(R64_TRACES)/rtl/bench: $(R64_SRC)/patched.stamp tests/port_trace.sv
	mkdir -p $(R64_TRACES)
	$(VERILATE) --Mdir $(R64_TRACES)/rtl $(R64_RTL) $(R64_MODELS) $(R64_BENCH) tests/port_trace.sv > $(R64_TRACES)/rtl.log 2>&1

$(R64_TRACES)/flat/bench: $(R64_TRACES)/flat.v tests/port_trace.sv
	$(VERILATE) --Mdir $(R64_TRACES)/flat $< $(R64_MODELS) $(R64_BENCH) tests/port_trace.sv > $(R64_TRACES)/flat_build.log 2>&1

rss64-traces: $(R64_TRACES)/rtl/bench $(R64_TRACES)/flat/bench
	@status=0; for run in $(R64_TRACE_RUNS); do \
	  $(R64_MAKE) --no-print-directory sim SIM_DIR=$(R64_TRACES) SIM_TOPS=rss_port_trace SIM_FILES=tests/port_trace.sv \
	    SIM_LOG=$(R64_TRACES)/$$run.log SIM_ARGS="+test=$$run +port_trace=$(R64_TRACES)/$$run.simulator" > /dev/null || status=1; \
	  for form in rtl flat; do \
	    $(R64_TRACES)/$$form/bench +verilator+seed+1 +verilator+rand+reset+2 +test=$$run +period_ns=1.176 \
	      +port_trace=$(R64_TRACES)/$$run.$$form > $(R64_TRACES)/$$run.$$form.log 2>&1 || status=1; \
	    if cmp -s $(R64_TRACES)/$$run.simulator $(R64_TRACES)/$$run.$$form && test -s $(R64_TRACES)/$$run.$$form; then \
	      echo "pass  $$run: $$form in Verilator equals the RTL in the simulator, $$(wc -l < $(R64_TRACES)/$$run.$$form) cycles"; \
	    else echo "FAIL  $$run: $$form in Verilator differs from the RTL in the simulator"; status=1; fi; \
	  done; \
	done; exit $$status

# seed 2 against seed 1 must differ
rss64-traces-bad: $(R64_TRACES)/rtl/bench
	@$(R64_TRACES)/rtl/bench +verilator+seed+1 +test=workload_off +seed=2 +period_ns=1.176 \
	  +port_trace=$(R64_TRACES)/bad.rtl > $(R64_TRACES)/bad.log 2>&1; \
	  if cmp -s $(R64_TRACES)/workload_off.simulator $(R64_TRACES)/bad.rtl; then \
	    echo "FAIL  the trace comparison passes traces of two seeds"; exit 1; fi; \
	  test -s $(R64_TRACES)/workload_off.simulator && echo "the trace comparison fails on traces of two seeds"

# The same sustained runs at 48 racks, on a copy of rtl/ and tb/ whose bench
# takes tests/cases/sustained48.patch. The bench of rss is not changed.
R48_BUILD := build/sustain48
R48_JSON := $(R48_BUILD)/design.json
R48_MAKE = $(MAKE) --no-print-directory DESIGN_JSON=$(R48_JSON) SYNTH_DIR=$(R48_BUILD) SIM_DIR=$(R48_BUILD)
.PHONY: sustain48-source sustain48-sustained sustain48-seeds

$(R48_BUILD)/patched.stamp: $(wildcard rtl/*.v tb/*.sv) tests/cases/sustained48.patch design.json
	rm -rf $(R48_BUILD)/src && mkdir -p $(R48_BUILD)/src
	cp -r rtl tb $(R48_BUILD)/src/
	patch -s -p1 -d $(R48_BUILD)/src < tests/cases/sustained48.patch
	sed -e 's|"rtl/|"$(R48_BUILD)/src/rtl/|' -e 's|"tb/|"$(R48_BUILD)/src/tb/|' design.json > $(R48_JSON)
	touch $@

sustain48-source: $(R48_BUILD)/patched.stamp

sustain48-sustained: $(R48_BUILD)/patched.stamp
	@status=0; for run in workload workload_saturated; do \
	  echo "== $$run at 48 racks"; \
	  $(R48_MAKE) sim SIM_TOPS=rss_port_usage SIM_FILES=tests/rss64_port_usage.sv SIM_LOG=$(R48_BUILD)/$$run.log \
	    SIM_ARGS="+test=$$run +port_usage=$(R48_BUILD)/$$run.usage" > /dev/null || status=1; \
	  grep -E '^(FIGURE|ERROR|BENCH)' $(R48_BUILD)/$$run.log; \
	done; \
	python3 tests/port_usage.py $(R48_BUILD)/workload.usage 17 48 || status=1; \
	python3 tests/port_usage.py $(R48_BUILD)/workload_saturated.usage 65 96 || status=1; \
	exit $$status

sustain48-seeds: $(R48_BUILD)/patched.stamp
	@status=0; for run in workload workload_saturated; do \
	  $(R48_MAKE) sim-seeds SIM_TAG=$$run SIM_ARGS=+test=$$run > /dev/null || status=1; \
	  python3 tests/seed_spread.py $(R48_BUILD)/seeds $$run || status=1; \
	done; exit $$status

# mutant 98 of sign-off's draw (reserved0[52] kept through core reset),
# proved to change no output of the grant engine; the observable change must
# fail the same proof
.PHONY: rss64-mutant98 rss64-mutant98-bad
rss64-mutant98: $(R64_SRC)/patched.stamp
	@python3 tests/mutant98_proof.py --rtl $(R64_SRC)/rtl --work $(R64_BUILD)/mutant98

rss64-mutant98-bad: $(R64_SRC)/patched.stamp
	@python3 tests/mutant98_proof.py --rtl $(R64_SRC)/rtl --work $(R64_BUILD)/mutant98_observable \
	  --change observable --expect fail && echo "the proof fails on an observable change of the entry"

# DRC of listed windows of the rss64 GDS, judged as in the whole sign-off's
# draw; the list names the windows of the r64d GDS that no complete draw
# checked (runs/drc_coverage_rss64.rst)
R64_DRC_LEFT := runs/drc_windows_unchecked_rss64.txt
.PHONY: rss64-drc-rest
rss64-drc-rest: rss64-layout
	@$(R64_MAKE) drc-rest DRC_LEFT=$(R64_DRC_LEFT) DRC_JUDGED=build/signoff/rss64/drc/violations.txt
