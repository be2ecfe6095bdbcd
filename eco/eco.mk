# release 1.1: uplinks out of service, as a change on the routed release 1.0
# database
ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_JSON := eco/design.json
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_START := $(BUILD)/final.odb
ECO_BASE := $(wildcard rtl/*.v tb/*.sv)

.PHONY: eco-source eco-synth eco-layout eco-views eco-views-compare eco-check-routed eco-scan-shift eco-reset-x eco-checks

# patched copy of the release 1.0 sources
# A file is replaced only when its contents change, so that a new date alone
# starts no synthesis.
$(ECO_SRC)/patched.stamp: $(ECO_PATCHES) $(ECO_BASE)
	rm -rf $(ECO_BUILD)/patching && mkdir -p $(ECO_BUILD)/patching $(ECO_SRC)
	cp -r rtl tb $(ECO_BUILD)/patching/
	for file in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_BUILD)/patching < $$file || exit 1; done
	cd $(ECO_BUILD)/patching && for file in rtl/* tb/*; do \
	  mkdir -p ../src/$$(dirname $$file); cmp -s $$file ../src/$$file || cp $$file ../src/$$file; done
	rm -rf $(ECO_BUILD)/patching
	touch $@

$(ECO_SRC)/rtl/%.v $(ECO_SRC)/tb/%.sv: $(ECO_SRC)/patched.stamp
	@test -f $@

eco-source: $(ECO_SRC)/patched.stamp

# reference netlist of the patched copy, and the added logic alone
# Synthesis decides from its own inputs whether to run again.
ECO_REFERENCE := $(ECO_BUILD)/reference/synth.v
ECO_LOGIC := $(ECO_BUILD)/logic/synth.v

eco-synth: $(ECO_SRC)/patched.stamp
	@$(MAKE) --no-print-directory synth DESIGN_JSON=$(ECO_JSON) SYNTH_DIR=$(ECO_BUILD)/reference
	@$(MAKE) --no-print-directory synth DESIGN_JSON=eco/uplink_off_logic.json SYNTH_DIR=$(ECO_BUILD)/logic \
	  SYNTH_SDC=eco/uplink_off_logic.sdc

# change on the routed release 1.0 database
eco_change_inputs := $(ECO_START) $(BUILD)/scan_chains.txt $(ECO_REFERENCE) $(ECO_LOGIC) \
  flow/eco_uplink_off.tcl $(SDC) flow/grade.tcl

$(ECO_BUILD)/change.stamp: $(ECO_START) eco-synth FORCE
	@sh flow/stamp.sh $@ $(STAGE_COMMON) $(eco_change_inputs)

$(ECO_BUILD)/change.odb: $(ECO_BUILD)/change.stamp
	@mkdir -p $(ECO_BUILD)/logs
	RSS_BUILD=$(ECO_BUILD) RSS_ECO_START=$(ECO_START) $(PNR) flow/eco_uplink_off.tcl > $(ECO_BUILD)/logs/change.log 2>&1 \
	  || (tail -20 $(ECO_BUILD)/logs/change.log; exit 1)
	@grep '^eco:' $(ECO_BUILD)/logs/change.log

$(ECO_BUILD)/scan_chains.txt: $(ECO_BUILD)/change.odb

# fill, supplies and stream
$(ECO_BUILD)/final.stamp: $(ECO_BUILD)/change.odb FORCE
	@sh flow/stamp.sh $@ $(STAGE_COMMON) $(ECO_BUILD)/change.odb flow/eco_finish.tcl

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/final.stamp
	RSS_BUILD=$(ECO_BUILD) $(PNR) flow/eco_finish.tcl > $(ECO_BUILD)/logs/final.log 2>&1 \
	  || (tail -20 $(ECO_BUILD)/logs/final.log; exit 1)

$(ECO_BUILD)/final.def $(ECO_BUILD)/final.v: $(ECO_BUILD)/final.odb

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def $(ECO_BUILD)/final.odb flow/gds_merge.py
	$(PYTHON_EXE) flow/gds_merge.py $(ECO_BUILD)/final.def $@ > $(ECO_BUILD)/logs/gds.log 2>&1 \
	  || (tail -20 $(ECO_BUILD)/logs/gds.log; exit 1)

eco-layout: $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.v $(ECO_BUILD)/scan_chains.txt

# hand-off views of release 1.1, made as those of release 1.0
ECO_VIEW_DIR := $(ECO_BUILD)/views
ECO_VIEW_FILES := $(subst $(VIEW_DIR)/,$(ECO_VIEW_DIR)/,$(VIEW_FILES))

$(ECO_VIEW_DIR)/rss.spef $(ECO_VIEW_DIR)/rss.lef &: $(ECO_BUILD)/final.odb flow/views.tcl
	RSS_BUILD=$(ECO_BUILD) RSS_VIEW=parasitics $(PNR) flow/views.tcl > $(ECO_BUILD)/logs/views_parasitics.log 2>&1 \
	  || (tail -20 $(ECO_BUILD)/logs/views_parasitics.log; exit 1)

$(ECO_VIEW_DIR)/rss_%.sdc: $(ECO_VIEW_DIR)/rss.spef flow/grade.tcl constraints/rss_%.sdc
	RSS_BUILD=$(ECO_BUILD) RSS_VIEW=$* $(PNR) flow/views.tcl > $(ECO_BUILD)/logs/views_$*.log 2>&1 \
	  || (tail -20 $(ECO_BUILD)/logs/views_$*.log; exit 1)

$(ECO_VIEW_DIR)/rss_%.lib: $(ECO_VIEW_DIR)/rss_func.sdc $(ECO_VIEW_DIR)/grade.tcl
	RSS_BUILD=$(ECO_BUILD) RSS_VIEW=$* $(PNR) flow/views.tcl > $(ECO_BUILD)/logs/views_$*.log 2>&1 \
	  || (tail -20 $(ECO_BUILD)/logs/views_$*.log; exit 1)

$(ECO_VIEW_DIR)/grade.tcl: flow/grade.tcl
	@mkdir -p $(dir $@)
	cp $< $@

$(ECO_VIEW_DIR)/rss.gds: $(ECO_BUILD)/final.gds
	@mkdir -p $(dir $@)
	ln -f $< $@ 2>/dev/null || cp $< $@

$(ECO_VIEW_DIR)/rss.v: $(ECO_BUILD)/final.v $(ECO_BUILD)/final.odb
	@mkdir -p $(dir $@)
	ln -f $< $@ 2>/dev/null || cp $< $@

eco-views: $(ECO_VIEW_FILES)

# The abstract and the constraints of both modes must equal release 1.0's.
# Port budgets count from the register whose clock arrival is nearest the
# mean, and the added clock sinks may make another register of the same
# arrival the nearest, so that line alone may differ; the means are printed.
REFERENCE_LINE := ^set outside \[list -clock [a-z]* -reference_pin
eco-views-compare: $(ECO_VIEW_FILES) $(VIEW_FILES)
	@status=0; for file in rss.lef rss_func.sdc rss_shift.sdc; do \
	  if cmp -s $(VIEW_DIR)/$$file $(ECO_VIEW_DIR)/$$file; then echo "pass  $$file equals release 1.0's"; \
	  elif diff -q -I '$(REFERENCE_LINE)' $(VIEW_DIR)/$$file $(ECO_VIEW_DIR)/$$file > /dev/null; then \
	    echo "pass  $$file equals release 1.0's but for the reference register of the mean clock arrival:"; \
	    diff $(VIEW_DIR)/$$file $(ECO_VIEW_DIR)/$$file | grep '^[<>]' | sed 's/^/        /'; \
	  else echo "FAIL  $$file differs from release 1.0's:"; diff $(VIEW_DIR)/$$file $(ECO_VIEW_DIR)/$$file | head -20; status=1; fi; \
	done; \
	for build in $(BUILD) $(ECO_BUILD); do \
	  grep -h 'mean arrival' $$build/logs/views_func.log | sed "s|^|        $$build: |" || status=1; \
	done; exit $$status

# project checks of the release 1.1 layout
eco-check-routed: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def flow/check_routed.tcl flow/clock_layers.py
	@mkdir -p $(ECO_BUILD)/logs
	@RSS_BUILD=$(ECO_BUILD) $(PNR) flow/check_routed.tcl > $(ECO_BUILD)/logs/check_routed.log 2>&1; status=$$?; \
	  grep -E '^(pass|FAIL|check|clock trunks)' $(ECO_BUILD)/logs/check_routed.log; \
	  python3 flow/clock_layers.py $(ECO_BUILD)/final.def $(ECO_BUILD)/clock_trunks.txt || status=1; exit $$status

eco-scan-shift: $(ECO_BUILD)/final.v $(ECO_BUILD)/scan_chains.txt
	@$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_BUILD)/final.v SCAN_CHAINS=$(ECO_BUILD)/scan_chains.txt \
	  SCAN_DIR=$(ECO_BUILD)/checks/scan_shift

eco-reset-x: $(ECO_SRC)/patched.stamp
	@$(MAKE) --no-print-directory reset-x DESIGN_JSON=$(ECO_JSON) CHECKS_DIR=$(ECO_BUILD)/checks

eco-checks:
	@status=0; \
	  $(MAKE) --no-print-directory eco-check-routed || status=1; \
	  $(MAKE) --no-print-directory eco-scan-shift || status=1; \
	  $(MAKE) --no-print-directory eco-reset-x || status=1; \
	  $(MAKE) --no-print-directory eco-views-compare || status=1; \
	  exit $$status

# cells that the change added and removed, and where they lie
ECO_PICTURE ?= runs/rss_eco.png
.PHONY: eco-picture
eco-picture: $(ECO_BUILD)/final.def $(BUILD)/final.def flow/eco_cells.py flow/eco_picture.py
	python3 flow/eco_cells.py $(BUILD)/final.def $(ECO_BUILD)/final.def $(ECO_BUILD)/cells
	python3 flow/eco_picture.py $(ECO_BUILD)/final.def $(ECO_BUILD)/cells $(ECO_BUILD)/cells/eco.svg
	magick -font DejaVu-Sans $(ECO_BUILD)/cells/eco.svg -resize 800x -colors 16 -define png:compression-level=9 PNG8:$(ECO_PICTURE)
