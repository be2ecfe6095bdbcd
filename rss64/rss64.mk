# rss64: the release 1.1 function at 64 racks, a level of its own
# Its sources are a copy of the release 1.1 sources (the patched copy that
# eco/eco.mk makes) and of the scan and reset benches, with rss64/*.patch
# applied. Its layout runs the stages of the Makefile in its own build folder,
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
$(R64_SRC)/patched.stamp: $(ECO_SRC)/patched.stamp $(R64_PATCHES) sim/reset_x_tb.sv sim/scan_shift_tb.sv
	rm -rf $(R64_BUILD)/patching && mkdir -p $(R64_BUILD)/patching/sim $(R64_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(R64_BUILD)/patching/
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
