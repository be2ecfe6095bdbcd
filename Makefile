BUILD ?= build/rss
NETLIST ?= $(BUILD)/synth.v
SDC ?= constraints/rss_func.sdc
OPENROAD ?= openroad
PYTHON_EXE ?= python3
PICTURE ?= runs/rss_placed.png
# The level's name and its own layout settings (outline, pin plan, density).
LEVEL ?= rss
LEVEL_SETTINGS ?= flow/rss_settings.tcl
.DEFAULT_GOAL := dplace

include tools/tools.mk
include tools/pnr.mk
include tools/checks.mk

export RSS_BUILD := $(BUILD)
export RSS_NETLIST := $(NETLIST)
export RSS_SDC := $(SDC)
export RSS_SETTINGS := $(LEVEL_SETTINGS)

ci:
	bash tests/ci.sh

# protocol models, outside continuous integration
model:
	$(MAKE) -C model

# whole sign-off of the routed levels, then the project's own checks of each
# Every step runs, and the target fails if any of them failed. rss is signed
# off first, then rss64 (rss64/rss64.mk). The runs follow each other, as each
# takes most of the machine's memory.
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=
R64_SIGNOFF_FLAGS ?=
signoff:
	@status=0; \
	  $(MAKE) --no-print-directory signoff-rss || status=1; \
	  $(MAKE) --no-print-directory rss64-signoff SIGNOFF_FLAGS="$(R64_SIGNOFF_FLAGS)" || status=1; \
	  exit $$status

signoff-rss: $(BUILD)/final.gds views
	@status=0; \
	  signoff run signoff/rss.toml --out build/signoff/rss -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	  $(MAKE) check || status=1; \
	  $(MAKE) check-routed || status=1; \
	  $(MAKE) scan-shift || status=1; \
	  $(MAKE) reset-x || status=1; \
	  exit $$status

.PHONY: check-routed
check-routed: $(BUILD)/final.odb $(BUILD)/final.def flow/check_routed.tcl flow/clock_layers.py
	@mkdir -p $(BUILD)/logs
	@$(PNR) flow/check_routed.tcl > $(BUILD)/logs/check_routed.log 2>&1; status=$$?; \
	  grep -E '^(pass|FAIL|check|clock trunks)' $(BUILD)/logs/check_routed.log; \
	  python3 flow/clock_layers.py $(BUILD)/final.def $(BUILD)/clock_trunks.txt || status=1; exit $$status

# Each fault in a copy of the routed database must fail its own item.
ROUTED_FAULTS := rows:utilization sram_clock:SRAM slvt:SLVT clock_skew:clock
.PHONY: check-routed-bad
check-routed-bad: tests/routed_break.tcl flow/check_routed.tcl
	@for entry in $(ROUTED_FAULTS); do \
	  fault=$${entry%%:*}; item=$${entry#*:}; broken=$(BUILD)/broken_$$fault; mkdir -p $$broken; \
	  RSS_BREAK=$$fault RSS_BROKEN_DIR=$$broken $(PNR) tests/routed_break.tcl > $$broken/break.log 2>&1 || { tail -5 $$broken/break.log; exit 1; }; \
	  grep '^broken:' $$broken/break.log; \
	  if RSS_BUILD=$$broken $(PNR) flow/check_routed.tcl > $$broken/check_routed.log 2>&1; then \
	    echo "FAIL  the check passes with $$fault"; exit 1; fi; \
	  grep "^FAIL  $$item" $$broken/check_routed.log || { echo "FAIL  $$fault not found by its item"; exit 1; }; \
	done; echo "check-routed fails on each fault"

# The routed layout without the layer setting of the nets into clock-gate
# inputs must fail the clock trunk item. It is routed again from the clock
# tree stage in a folder of its own.
GATE_TRUNKS_BAD := $(BUILD)/broken_gate_trunks
.PHONY: check-routed-gates-bad
check-routed-gates-bad: $(BUILD)/cts.odb tests/route_layers_off.tcl flow/check_routed.tcl flow/clock_layers.py
	@rm -rf $(GATE_TRUNKS_BAD) && mkdir -p $(GATE_TRUNKS_BAD)/logs $(GATE_TRUNKS_BAD)/reports && cp $(BUILD)/cts.odb $(GATE_TRUNKS_BAD)/
	@for stage in route eco finish; do \
	  RSS_BUILD=$(GATE_TRUNKS_BAD) RSS_ROUTE_LAYERS=tests/route_layers_off.tcl $(PNR) flow/$$stage.tcl > $(GATE_TRUNKS_BAD)/logs/$$stage.log 2>&1 \
	    || { tail -5 $(GATE_TRUNKS_BAD)/logs/$$stage.log; exit 1; }; done
	@RSS_BUILD=$(GATE_TRUNKS_BAD) $(PNR) flow/check_routed.tcl > $(GATE_TRUNKS_BAD)/logs/check_routed.log 2>&1; \
	  grep '^clock trunks' $(GATE_TRUNKS_BAD)/logs/check_routed.log; \
	  if python3 flow/clock_layers.py $(GATE_TRUNKS_BAD)/final.def $(GATE_TRUNKS_BAD)/clock_trunks.txt > $(GATE_TRUNKS_BAD)/layers.txt; then \
	    echo "FAIL  the trunk check passes without the layer setting of the gates' nets"; exit 1; fi; \
	  tail -1 $(GATE_TRUNKS_BAD)/layers.txt

# DRC of listed windows of a GDS, for windows that sign-off's draws did not
# reach (runs/drc_coverage.rst, for the release 1.0 GDS). The flow's ASAP7
# deck runs on each listed window; rules are judged as in the passing sign-off
# run whose markers list DRC_JUDGED is. drc-rest-bad plants a 10 nm wide M2
# bar, which must fail.
DRC_LEFT ?= runs/drc_windows_unreached.txt
DRC_JUDGED ?= build/signoff/rss/drc/violations.txt
.PHONY: drc-rest drc-rest-bad
drc-rest: $(BUILD)/final.gds flow/drc_window_deck.py flow/drc_windows.py $(DRC_LEFT)
	@$(PYTHON_EXE) flow/drc_window_deck.py $(BUILD)/final.gds $(DRC_LEFT) $(DRC_JUDGED) $(BUILD)/checks/drc_rest

drc-rest-bad: $(BUILD)/final.gds flow/drc_window_deck.py flow/drc_windows.py $(DRC_LEFT)
	@mkdir -p $(BUILD)/checks; if $(PYTHON_EXE) flow/drc_window_deck.py $(BUILD)/final.gds $(DRC_LEFT) $(DRC_JUDGED) $(BUILD)/checks/drc_rest_bad --plant \
	  > $(BUILD)/checks/drc_rest_bad.log 2>&1; then echo "FAIL  drc-rest passes with a planted M2 bar"; exit 1; fi; \
	  grep -q '^  judged: M2.W.1 1$$' $(BUILD)/checks/drc_rest_bad.log || { tail -5 $(BUILD)/checks/drc_rest_bad.log; exit 1; }; \
	  echo "drc-rest fails on the planted M2 bar (M2.W.1)"

.PHONY: eco views picture-routed ci model signoff signoff-rss floorplan pdn scan place stitch dplace cts route final finish picture check clean FORCE

# stages
# Each stage saves a database. Its stamp holds the hash of its inputs, and
# the stage is redone when that hash changes.
STAGE_COMMON := flow/common.tcl tools/pnr.mk $(LEVEL_SETTINGS)
floorplan_inputs := $(NETLIST) flow/floorplan.tcl
pdn_inputs := $(BUILD)/floorplan.odb flow/pdn.tcl
scan_inputs := $(BUILD)/pdn.odb flow/scan_swap.tcl
place_inputs := $(BUILD)/scan.odb flow/place.tcl $(SDC) flow/grade.tcl
stitch_inputs := $(BUILD)/place.odb flow/scan_stitch.tcl flow/scan_common.tcl
dplace_inputs := $(BUILD)/stitch.odb flow/detail_place.tcl $(SDC) flow/grade.tcl
cts_inputs := $(BUILD)/dplace.odb flow/cts.tcl $(SDC) flow/grade.tcl
route_inputs := $(BUILD)/cts.odb flow/route.tcl $(SDC) flow/grade.tcl tools/route_layers.tcl
eco_inputs := $(BUILD)/route.odb flow/eco.tcl
final_inputs := $(BUILD)/eco.odb flow/finish.tcl

define stage
$(BUILD)/$(1).stamp: $(filter $(BUILD)/%.odb $(NETLIST),$($(1)_inputs)) FORCE
	@sh flow/stamp.sh $$@ $(STAGE_COMMON) $($(1)_inputs)

$(BUILD)/$(1).odb: $(BUILD)/$(1).stamp
	@mkdir -p $(BUILD)/logs
	$(PNR) $(2) > $(BUILD)/logs/$(1).log 2>&1 || (tail -20 $(BUILD)/logs/$(1).log; exit 1)

$(1): $(BUILD)/$(1).odb
endef

$(eval $(call stage,floorplan,flow/floorplan.tcl))
$(eval $(call stage,pdn,flow/pdn.tcl))
$(eval $(call stage,scan,flow/scan_swap.tcl))
$(eval $(call stage,place,flow/place.tcl))
$(eval $(call stage,stitch,flow/scan_stitch.tcl))
$(eval $(call stage,dplace,flow/detail_place.tcl))
$(eval $(call stage,cts,flow/cts.tcl))
$(eval $(call stage,route,flow/route.tcl))
$(eval $(call stage,eco,flow/eco.tcl))
$(eval $(call stage,final,flow/finish.tcl))

$(BUILD)/scan_chains.txt $(BUILD)/dplace.def: $(BUILD)/dplace.odb

$(BUILD)/final.def $(BUILD)/final.v: $(BUILD)/final.odb

# layout stream
# The kit's cell layouts are merged over the routed DEF by KLayout.
# The DEF is written by the final stage, whose database is named too, so that
# a rebuilt stage always streams again.
$(BUILD)/final.gds: $(BUILD)/final.def $(BUILD)/final.odb flow/gds_merge.py
	$(PYTHON_EXE) flow/gds_merge.py $(BUILD)/final.def $@ > $(BUILD)/logs/gds.log 2>&1 || (tail -20 $(BUILD)/logs/gds.log; exit 1)

finish: $(BUILD)/final.gds

# hand-off views
# Parasitics and abstract come from one session, the constraints of each mode
# and each corner's timing view from sessions of their own. GDS and netlist
# are linked in, so that the folder stands alone.
VIEW_CORNERS := slow fast typical
VIEW_MODES := func shift
VIEW_DIR := $(BUILD)/views
VIEW_FILES := $(addprefix $(VIEW_DIR)/$(LEVEL)_,$(addsuffix .lib,$(VIEW_CORNERS)) $(addsuffix .sdc,$(VIEW_MODES))) \
  $(addprefix $(VIEW_DIR)/$(LEVEL),.spef .lef .gds .v) $(VIEW_DIR)/grade.tcl

$(VIEW_DIR)/$(LEVEL).spef $(VIEW_DIR)/$(LEVEL).lef &: $(BUILD)/final.odb flow/views.tcl
	@mkdir -p $(BUILD)/logs
	RSS_VIEW=parasitics $(PNR) flow/views.tcl > $(BUILD)/logs/views_parasitics.log 2>&1 || (tail -20 $(BUILD)/logs/views_parasitics.log; exit 1)

$(VIEW_DIR)/$(LEVEL)_%.sdc: $(VIEW_DIR)/$(LEVEL).spef flow/grade.tcl constraints/rss_%.sdc
	RSS_VIEW=$* $(PNR) flow/views.tcl > $(BUILD)/logs/views_$*.log 2>&1 || (tail -20 $(BUILD)/logs/views_$*.log; exit 1)

$(VIEW_DIR)/$(LEVEL)_%.lib: $(VIEW_DIR)/$(LEVEL)_func.sdc $(VIEW_DIR)/grade.tcl
	RSS_VIEW=$* $(PNR) flow/views.tcl > $(BUILD)/logs/views_$*.log 2>&1 || (tail -20 $(BUILD)/logs/views_$*.log; exit 1)

$(VIEW_DIR)/grade.tcl: flow/grade.tcl
	@mkdir -p $(dir $@)
	cp $< $@

$(VIEW_DIR)/$(LEVEL).gds: $(BUILD)/final.gds
	@mkdir -p $(dir $@)
	ln -f $< $@ 2>/dev/null || cp $< $@

$(VIEW_DIR)/$(LEVEL).v: $(BUILD)/final.v
	@mkdir -p $(dir $@)
	ln -f $< $@ 2>/dev/null || cp $< $@

# abstract check
# Every layer that the block uses must be blocked, and both supplies must
# have pins on M9, where the chip's straps land.
ABSTRACT ?= $(VIEW_DIR)/$(LEVEL).lef
define check_abstract
status=0; test -f $(1) || { echo "FAIL  no abstract $(1)"; exit 1; }; \
  for layer in M1 M2 M3 M4 M5 M6 M7 M8 M9; do \
    awk '/^  OBS/,/^  END/' $(1) | grep -q "LAYER $$layer ;" || { echo "FAIL  abstract leaves $$layer open"; status=1; }; done; \
  for net in VDD VSS; do \
    awk "/^  PIN $$net\$$/,/^  END $$net\$$/" $(1) | grep -q "LAYER M9 ;" || { echo "FAIL  abstract has no $$net pin on M9"; status=1; }; done; \
  test $$status = 0 && echo "pass  abstract blocks M1 to M9, VDD and VSS pins on M9"; exit $$status
endef

.PHONY: check-abstract
check-abstract:
	@$(call check_abstract,$(ABSTRACT))

views: $(VIEW_FILES)
	@$(call check_abstract,$(VIEW_DIR)/$(LEVEL).lef)

# slow model against the routed block at three ports
.PHONY: views-check
views-check: $(VIEW_DIR)/$(LEVEL)_slow.lib $(VIEW_DIR)/$(LEVEL).spef flow/views_compare.tcl
	@mkdir -p $(BUILD)/logs
	@RSS_COMPARE=block $(PNR) flow/views_compare.tcl > $(BUILD)/logs/views_check_block.log 2>&1 || (tail -20 $(BUILD)/logs/views_check_block.log; exit 1)
	@RSS_COMPARE=model $(PNR) flow/views_compare.tcl > $(BUILD)/logs/views_check_model.log 2>&1 || (tail -20 $(BUILD)/logs/views_check_model.log; exit 1)
	@sed -n '/^port /,$$p' $(BUILD)/logs/views_check_model.log | grep -v '^wrote '

# checks and pictures
check: $(BUILD)/dplace.odb $(BUILD)/scan_chains.txt
	@mkdir -p $(BUILD)/logs
	@$(PNR) flow/check_floorplan.tcl > $(BUILD)/logs/check.log 2>&1; status=$$?; \
	  grep -E '^(pass|FAIL|check)' $(BUILD)/logs/check.log; exit $$status

# placed design against its constraints, macros and supplies
# A constraint that matches nothing is only a warning in the timer, so the log
# is searched for one too.
.PHONY: flow-checks
flow-checks: $(BUILD)/dplace.odb flow/ci_checks.tcl
	@mkdir -p $(BUILD)/logs
	@$(PNR) flow/ci_checks.tcl > $(BUILD)/logs/flow_checks.log 2>&1; status=$$?; \
	  grep -E '^(pass|FAIL|flow checks)' $(BUILD)/logs/flow_checks.log; \
	  if grep -E 'WARNING STA-[0-9]+.*(not found|matches nothing|no objects)' $(BUILD)/logs/flow_checks.log; then \
	    echo "FAIL: a constraint matches nothing"; exit 1; fi; exit $$status

picture: $(PICTURE)

ROUTED_PICTURE ?= runs/rss_routed.png
picture-routed: $(ROUTED_PICTURE)

$(ROUTED_PICTURE): $(BUILD)/final.def flow/picture.tcl
	@mkdir -p $(BUILD)/picture $(dir $@)
	QT_QPA_PLATFORM=offscreen RSS_PICTURE_STAGE=final RSS_PICTURE=$(abspath $(BUILD)/picture/routed.png) \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl > $(BUILD)/logs/picture_routed.log 2>&1
	magick $(BUILD)/picture/routed.png -resize 800x -colors 16 -define png:compression-level=9 PNG8:$@

$(PICTURE): $(BUILD)/dplace.def flow/picture.tcl
	@mkdir -p $(BUILD)/picture $(dir $@)
	QT_QPA_PLATFORM=offscreen RSS_PICTURE=$(abspath $(BUILD)/picture/full.png) \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1
	magick $(BUILD)/picture/full.png -resize 800x -colors 16 -define png:compression-level=9 PNG8:$@

clean:
	rm -rf $(BUILD)/*.odb $(BUILD)/*.stamp $(BUILD)/dplace.def $(BUILD)/dplace.v \
	  $(BUILD)/scan_chains.txt $(BUILD)/reports/dplace_* $(BUILD)/logs $(BUILD)/picture

FORCE:

include rss64/rss64.mk
