# Gila-TTP build

SHELL := /bin/bash
.DELETE_ON_ERROR:

PYTHON ?= python3

# Speed grades
# Each grade builds from the same RTL into a folder of its own, with the constraints and settings it selects.
# The 1.125 GHz grade keeps release 1.0's folders and files.
GRADES := 1125mhz 1250mhz
GRADE ?= 1125mhz
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE is $(GRADE), not one of $(GRADES))
endif
grade_root_1125mhz := build
grade_root_1250mhz := build/1250mhz
grade_tag_1250mhz := _1250mhz
grade_period_1125mhz := 889
grade_period_1250mhz := 800
GRADE_ROOT := $(grade_root_$(GRADE))
GRADE_TAG := $(grade_tag_$(GRADE))
GRADE_PERIOD := $(grade_period_$(GRADE))
BUILD := $(GRADE_ROOT)/flow

include tools/flow.mk
include tools/synth.mk
include tools/equiv.mk

# Levels
LEVELS := ttp_tile
ttp_tile_short := tile
ttp_tile_rtl := rtl/ttp_pkg.sv rtl/ttp_clock_gate.sv $(sort $(wildcard rtl/ttp_tile_*.sv)) rtl/ttp_tile.sv
ttp_tile_macro_libs :=
ttp_tile_macro_lefs :=
ttp_tile_macro_gds :=
ttp_tile_black_boxes :=

# Stamps
# A stamp holds the sums of a stage's inputs and is rewritten only when they change, so a stage is redone
# on a change of content and never on a change of date alone.
define stamp
@mkdir -p $(@D)
@sha256sum $(1) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: inputs of $(@F) changed"; fi
endef

.PHONY: FORCE synth floorplan place
FORCE:

# Kit layouts for the GDS merge
KIT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
gds_merge = $(KLAYOUT_PYTHON) scripts/gds_merge.py --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	$(foreach lef,$(KIT_LEFS) $(MACRO_LEFS),--lef $(lef)) $(foreach gds,$(KIT_GDS) $(MACRO_GDS),--gds $(gds))

# Stages of one level
define level_rules
$(1)_dir := $(BUILD)/$(1)
$(1)_sdc := constraints/$(1)$(GRADE_TAG)_func.sdc
$(1)_grade := $$(wildcard flow/$$($(1)_short)/grade_$(GRADE).tcl constraints/$(1)_$(GRADE)_scan_en.sdc $$(if $$(wildcard flow/$$($(1)_short)/grade_$(GRADE).tcl),flow/$$($(1)_short)/pins_*.tcl))
$(1)_layout := flow/libraries.tcl flow/dont_use.tcl flow/checks.tcl flow/$$($(1)_short)/settings.tcl $$($(1)_grade)
$(1)_corner_layout := flow/corners.tcl flow/dont_use.tcl flow/checks.tcl flow/$$($(1)_short)/settings.tcl $$($(1)_grade)

$$($(1)_dir)/synth.sha: FORCE
	$$(call stamp,$$($(1)_rtl) $$($(1)_sdc) tools/synth.tcl tools/flow.mk)

$$($(1)_dir)/synth/$(1).v: MACRO_LIBS = $$($(1)_macro_libs)
$$($(1)_dir)/synth/$(1).v: BLACK_BOXES = $$($(1)_black_boxes)
$$($(1)_dir)/synth/$(1).v: $$($(1)_dir)/synth.sha
	@echo "synth: $(1)"
	@rm -rf $$(@D) && mkdir -p $$(@D)
	@printf '%s\n' $$($(1)_rtl) > $$(@D)/files.f
	@$$(call synthesize,$(1),$$(@D)/files.f,$$($(1)_sdc),$$(@D)) || (tail -20 $$(@D)/synth.log; exit 1)
	@$$(call synth_summary,$$(@D))

$$($(1)_dir)/floorplan.sha: $$($(1)_dir)/synth/$(1).v $$($(1)_macro_lefs) FORCE
	$$(call stamp,$$< $$($(1)_macro_lefs) $$($(1)_sdc) $$($(1)_layout) flow/$$($(1)_short)/floorplan.tcl flow/$$($(1)_short)/pdn.tcl flow/scan_swap.tcl tools/flow.mk)

$$($(1)_dir)/floorplan/floorplan.odb $$($(1)_dir)/place/placed.def: MACRO_LIBS = $$($(1)_macro_libs)
$$($(1)_dir)/floorplan/floorplan.odb $$($(1)_dir)/place/placed.def $$($(1)_dir)/place/placed.png: MACRO_LEFS = $$($(1)_macro_lefs)
$$($(1)_dir)/floorplan/floorplan.odb: $$($(1)_dir)/floorplan.sha
	@echo "floorplan: $(1)"
	@rm -rf $$(@D) && mkdir -p $$(@D)
	@FLOW_TOP=$(1) FLOW_NETLIST=$$($(1)_dir)/synth/$(1).v FLOW_SDC=$$($(1)_sdc) \
		$$(call layout,flow/$$($(1)_short)/floorplan.tcl,$$(@D),floorplan) || (tail -20 $$(@D)/floorplan.log; exit 1)
	@grep -h "^floorplan:\|^scan swap:" $$(@D)/floorplan.log

$$($(1)_dir)/place.sha: $$($(1)_dir)/floorplan/floorplan.odb FORCE
	$$(call stamp,$$< $$($(1)_sdc) $$($(1)_layout) flow/$$($(1)_short)/place.tcl flow/scan_stitch.tcl tools/flow.mk)

$$($(1)_dir)/place/placed.def: $$($(1)_dir)/place.sha
	@echo "place: $(1)"
	@rm -rf $$(@D) && mkdir -p $$(@D)
	@FLOW_TOP=$(1) FLOW_DB=$$($(1)_dir)/floorplan/floorplan.odb FLOW_SDC=$$($(1)_sdc) \
		$$(call layout,flow/$$($(1)_short)/place.tcl,$$(@D),place) || (tail -20 $$(@D)/place.log; exit 1)
	@grep -h "^place:\|^scan stitch:" $$(@D)/place.log

$$($(1)_dir)/place/placed.png: $$($(1)_dir)/place/placed.def flow/picture.tcl
	@echo "picture: $(1)"
	@PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$$(MACRO_LEFS)" FLOW_DEF=$$< FLOW_IMAGE=$$@ QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -gui -exit flow/picture.tcl > $$(@D)/picture.log 2>&1 || (tail -20 $$(@D)/picture.log; exit 1)

$$($(1)_dir)/place/check.txt: $$($(1)_dir)/place/placed.def scripts/check_floorplan.py flow/$$($(1)_short)/settings.tcl
	@set -o pipefail; $(PYTHON) scripts/check_floorplan.py --level $(1) --def $$< --settings flow/$$($(1)_short)/settings.tcl \
		--chains $$($(1)_dir)/place/scan_chains.txt --limits signoff/$(1)$(GRADE_TAG).limits.toml \
		$$(foreach lef,$$($(1)_macro_lefs),--lef $$(lef)) | tee $$@.new
	@mv $$@.new $$@

$$($(1)_dir)/equiv/report.json: $$($(1)_dir)/place/placed.def
	@echo "equiv: $(1)"
	@$$(call equivalence,$(1),$$($(1)_dir)/synth/files.f,$$($(1)_dir)/place/placed.v,$$($(1)_dir)/equiv)

# Clock tree, routing and final timing, with the slow and fast corners loaded together
$$($(1)_dir)/cts.sha: $$($(1)_dir)/place/placed.def FORCE
	$$(call stamp,$$($(1)_dir)/place/placed.odb $$($(1)_sdc) $$($(1)_corner_layout) flow/$$($(1)_short)/cts.tcl tools/flow.mk)

$$($(1)_dir)/cts/cts.def $$($(1)_dir)/route/route.def $$($(1)_dir)/final/final.def: MACRO_LIBS = $$($(1)_macro_libs)
$$($(1)_dir)/cts/cts.def $$($(1)_dir)/route/route.def $$($(1)_dir)/final/final.def: MACRO_LEFS = $$($(1)_macro_lefs)
$$($(1)_dir)/cts/cts.def: $$($(1)_dir)/cts.sha
	@echo "cts: $(1)"
	@rm -rf $$(@D) && mkdir -p $$(@D)
	@FLOW_TOP=$(1) FLOW_DB=$$($(1)_dir)/place/placed.odb FLOW_SDC=$$($(1)_sdc) \
		$$(call layout,flow/$$($(1)_short)/cts.tcl,$$(@D),cts) || (tail -20 $$(@D)/cts.log; exit 1)
	@grep -h "^cts" $$(@D)/cts.log

$$($(1)_dir)/route.sha: $$($(1)_dir)/cts/cts.def FORCE
	$$(call stamp,$$($(1)_dir)/cts/cts.odb $$($(1)_sdc) $$($(1)_corner_layout) flow/$$($(1)_short)/route.tcl tools/flow.mk)

$$($(1)_dir)/route/route.def: $$($(1)_dir)/route.sha
	@echo "route: $(1)"
	@rm -rf $$(@D) && mkdir -p $$(@D)
	@FLOW_TOP=$(1) FLOW_DB=$$($(1)_dir)/cts/cts.odb FLOW_SDC=$$($(1)_sdc) \
		$$(call layout,flow/$$($(1)_short)/route.tcl,$$(@D),route) || (tail -20 $$(@D)/route.log; exit 1)
	@grep -h "^route" $$(@D)/route.log

$$($(1)_dir)/final.sha: $$($(1)_dir)/route/route.def FORCE
	$$(call stamp,$$($(1)_dir)/route/route.odb $$($(1)_sdc) $$($(1)_corner_layout) flow/$$($(1)_short)/final.tcl tools/flow.mk)

$$($(1)_dir)/final/final.def: $$($(1)_dir)/final.sha
	@echo "final: $(1)"
	@rm -rf $$(@D) && mkdir -p $$(@D)
	@FLOW_TOP=$(1) FLOW_DB=$$($(1)_dir)/route/route.odb FLOW_SDC=$$($(1)_sdc) \
		$$(call layout,flow/$$($(1)_short)/final.tcl,$$(@D),final) || (tail -20 $$(@D)/final.log; exit 1)
	@grep -h "^final" $$(@D)/final.log

# GDS and pictures of the routed level
$$($(1)_dir)/gds.sha: $$($(1)_dir)/final/final.def FORCE
	$$(call stamp,$$< $$($(1)_macro_lefs) $$($(1)_macro_gds) scripts/gds_merge.py)

$$($(1)_dir)/final.def: $$($(1)_dir)/gds.sha
	@cp $$($(1)_dir)/final/final.def $$@

$$($(1)_dir)/final.gds: MACRO_LEFS = $$($(1)_macro_lefs)
$$($(1)_dir)/final.gds: MACRO_GDS = $$($(1)_macro_gds)
$$($(1)_dir)/final.gds: $$($(1)_dir)/final.def
	@echo "gds: $(1)"
	@$$(gds_merge) --def $$< --top $(1) --out $$@.new > $$($(1)_dir)/final/gds_merge.log 2>&1 \
		|| (tail -20 $$($(1)_dir)/final/gds_merge.log; exit 1)
	@grep -h "^gds merge" $$($(1)_dir)/final/gds_merge.log
	@mv $$@.new $$@

$$($(1)_dir)/final/routed.png: $$($(1)_dir)/final.def flow/picture.tcl
	@echo "picture: $(1) routed"
	@PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$$($(1)_macro_lefs)" FLOW_DEF=$$< FLOW_IMAGE=$$@ \
		FLOW_SMALL_IMAGE=$$(@D)/routed_small.png QT_QPA_PLATFORM=offscreen \
		openroad -threads $(LAYOUT_THREADS) -no_init -no_splash -gui -exit flow/picture.tcl > $$(@D)/picture.log 2>&1 \
		|| (tail -20 $$(@D)/picture.log; exit 1)

# Hand-off views
# Each timing model is written in a session with its corner alone, since a session with several gives every
# model the slow corner's clock to output.
$(1)_views := $$($(1)_dir)/views
$(1)_view_corners := ss tt ff

$$($(1)_dir)/views.sha: $$($(1)_dir)/final.gds FORCE
	$$(call stamp,$$($(1)_dir)/final/final.odb $$($(1)_dir)/final/$(1).spef $$($(1)_dir)/final/$(1).v \
		$$($(1)_dir)/final.gds $$($(1)_dir)/place/scan_chains.txt $$($(1)_sdc) constraints/$(1)_shift.sdc $$($(1)_layout) \
		flow/$$($(1)_short)/views.tcl flow/$$($(1)_short)/abstract.tcl tools/flow.mk)

$$($(1)_views)/$(1)_func.sdc: $$($(1)_dir)/views.sha
	@echo "views: $(1)"
	@rm -rf $$(@D) && mkdir -p $$(@D)/logs
	@cp $$($(1)_dir)/final.gds $$(@D)/$(1).gds
	@cp $$($(1)_dir)/final/$(1).v $$($(1)_dir)/final/$(1).spef $$($(1)_dir)/place/scan_chains.txt $$(@D)/
	@FLOW_TOP=$(1) FLOW_DB=$$($(1)_dir)/final/final.odb \
		$$(call layout,flow/$$($(1)_short)/abstract.tcl,$$(@D),logs/abstract) || (tail -20 $$(@D)/logs/abstract.log; exit 1)
	@grep -h "^views:" $$(@D)/logs/abstract.log
	@grep -v '^\s*set_driving_cell' constraints/$(1)_shift.sdc > $$(@D)/$(1)_shift.sdc
	@grep -v '^\s*set_driving_cell' $$($(1)_sdc) > $$@.new
	@mv $$@.new $$@

$$($(1)_views)/$(1)_%.lib: MACRO_LIBS = $$($(1)_macro_libs)
$$($(1)_views)/$(1)_%.lib: MACRO_LEFS = $$($(1)_macro_lefs)
$$($(1)_views)/$(1)_%.lib: $$($(1)_views)/$(1)_func.sdc
	@echo "views: $(1) $$*"
	@FLOW_TOP=$(1) FLOW_CORNER=$$(subst ss,SS,$$(subst tt,TT,$$(subst ff,FF,$$*))) FLOW_DB=$$($(1)_dir)/final/final.odb \
		FLOW_SDC=$$< FLOW_SPEF=$$(@D)/$(1).spef \
		$$(call layout,flow/$$($(1)_short)/views.tcl,$$(@D),logs/views_$$*) || (tail -20 $$(@D)/logs/views_$$*.log; exit 1)
	@grep -h "^views" $$(@D)/logs/views_$$*.log

$$($(1)_short)-synth: $$($(1)_dir)/synth/$(1).v
$$($(1)_short)-floorplan: $$($(1)_dir)/floorplan/floorplan.odb
$$($(1)_short)-place: $$($(1)_dir)/place/placed.def
$$($(1)_short)-picture: $$($(1)_dir)/place/placed.png
$$($(1)_short)-check: $$($(1)_dir)/place/check.txt
$$($(1)_short)-equiv: $$($(1)_dir)/equiv/report.json
$$($(1)_short)-early: $$($(1)_dir)/place/placed.def
	signoff run signoff/$(1)$(GRADE_TAG).toml --early $$< --out $$($(1)_dir)/early
$$($(1)_short)-cts: $$($(1)_dir)/cts/cts.def
$$($(1)_short)-route: $$($(1)_dir)/route/route.def
$$($(1)_short)-final: $$($(1)_dir)/final.gds $$($(1)_dir)/final/routed.png
$$($(1)_short)-views: $$(foreach corner,$$($(1)_view_corners),$$($(1)_views)/$(1)_$$(corner).lib)
$$($(1)_short): $$($(1)_short)-final $$($(1)_short)-views
.PHONY: $$($(1)_short)-synth $$($(1)_short)-floorplan $$($(1)_short)-place $$($(1)_short)-picture \
	$$($(1)_short)-check $$($(1)_short)-equiv $$($(1)_short)-early $$($(1)_short)-cts $$($(1)_short)-route \
	$$($(1)_short)-final $$($(1)_short)-views $$($(1)_short)
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Top level stages, with the tiles as hard blocks
include tools/top.mk

# The project's own sign-off scripts: flat timing, clocks, layout figures, Vt mix and leakage
include tools/checks.mk

# All levels
synth: $(foreach level,$(LEVELS),$($(level)_short)-synth)
floorplan: $(foreach level,$(LEVELS),$($(level)_short)-floorplan)
place: $(foreach level,$(LEVELS),$($(level)_short)-place)

# Floorplan check on spoiled inputs
# Each fault must make the check fail, which shows that it can.
check-floorplan-faults: $(BUILD)/ttp_tile/place/placed.def
	@for fault in pin_side chain utilization macro; do \
		if $(PYTHON) scripts/check_floorplan.py --level ttp_tile --def $< --settings flow/tile/settings.tcl \
			--chains $(BUILD)/ttp_tile/place/scan_chains.txt --limits signoff/ttp_tile$(GRADE_TAG).limits.toml \
			--fault $$fault > $(BUILD)/ttp_tile/place/fault_$$fault.txt; then \
			echo "check-floorplan-faults: $$fault was not caught"; exit 1; \
		else grep -h "^FAIL" $(BUILD)/ttp_tile/place/fault_$$fault.txt | sed "s/^/$$fault: /"; fi; \
	done
.PHONY: check-floorplan-faults

# Setup endpoints by closure group
# PATHS_STAGE picks the database (place, cts, route or final); the placed one is timed with ideal clocks. The
# thresholds are 89 ps, the period that the 1.25 GHz grade gives up, plus the leakage ECO's setup margin.
PATHS_STAGE ?= final
PATHS_THRESHOLD_ttp_tile ?= 99
PATHS_THRESHOLD_ttp_top ?= 109
PATHS_OUT = $(GRADE_ROOT)/paths/$(PATHS_STAGE)
paths_spef = $(if $(filter final,$(PATHS_STAGE)),PATHS_SPEF=$(BUILD)/$(1)/final/$(1).spef)

paths-tile: MACRO_LEFS =
paths-tile: MACRO_LIBS =
paths-tile:
	@mkdir -p $(PATHS_OUT)/ttp_tile
	@PATHS_LEVEL=ttp_tile PATHS_DB=$(BUILD)/ttp_tile/$(PATHS_STAGE)/$(if $(filter place,$(PATHS_STAGE)),placed,$(PATHS_STAGE)).odb \
		PATHS_SDC=$(ttp_tile_sdc) $(call paths_spef,ttp_tile) PATHS_THRESHOLD=$(PATHS_THRESHOLD_ttp_tile) \
		PATHS_OUT=$(PATHS_OUT)/ttp_tile FLOW_TOP=ttp_tile \
		$(call layout,scripts/path_groups.tcl,$(PATHS_OUT)/ttp_tile,paths) || (tail -20 $(PATHS_OUT)/ttp_tile/paths.log; exit 1)
	@$(PYTHON) scripts/path_groups.py $(PATHS_OUT)/ttp_tile/ttp_tile_setup.tsv | tee $(PATHS_OUT)/ttp_tile/groups.txt

paths-top: MACRO_LEFS = $(TOP_MACRO_LEFS)
paths-top: MACRO_LIBS = $(TOP_MACRO_LIBS)
paths-top:
	@mkdir -p $(PATHS_OUT)/ttp_top
	@PATHS_LEVEL=ttp_top PATHS_DB=$(TOP_DIR)/$(PATHS_STAGE)/$(if $(filter place,$(PATHS_STAGE)),placed,$(PATHS_STAGE)).odb \
		PATHS_SDC=$(TOP_SDC) $(call paths_spef,ttp_top) PATHS_THRESHOLD=$(PATHS_THRESHOLD_ttp_top) \
		PATHS_OUT=$(PATHS_OUT)/ttp_top FLOW_TOP=ttp_top $(top_corners) \
		$(call layout,scripts/path_groups.tcl,$(PATHS_OUT)/ttp_top,paths) || (tail -20 $(PATHS_OUT)/ttp_top/paths.log; exit 1)
	@$(PYTHON) scripts/path_groups.py $(PATHS_OUT)/ttp_top/ttp_top_setup.tsv | tee $(PATHS_OUT)/ttp_top/groups.txt
.PHONY: paths-tile paths-top

# Checks run by CI
test:
	bash scripts/test.sh
.PHONY: test

# Vt mix of each placed level against the specification's shares
tile-vt: $(BUILD)/ttp_tile/place/placed.def
	@$(PYTHON) scripts/vt_mix.py $< --level ttp_tile --max-slvt 25 --min-rvt 35
top-vt: $(BUILD)/ttp_top/place/placed.def
	@$(PYTHON) scripts/vt_mix.py $< --level ttp_top --max-slvt 25 --min-rvt 35
.PHONY: tile-vt top-vt

# Simulation checks: scan flush, four-state reset and latency
include tools/sim.mk

# Equivalence proof of a surviving mutant
include tools/mutant.mk

# Leakage ECO of both levels on their closed, routed databases
include eco/eco.mk

# Layer mask ECO of the top on its leakage ECO's database (release 1.2)
include eco/mask/mask.mk

# Hand-off views of both levels, from the leakage ECO's databases
views: eco-views
.PHONY: views

# Sign-off of both grades
# Builds both grades side by side to GDS, with the leakage ECO of each level, the layer mask ECO of the top and
# their views, runs the sign-off command on each grade's tile ECO configuration and then on its layer mask top's,
# which reads the tile's run, and runs each grade's own scripts and simulations on those final databases (flat
# timing, Vt mix and leakage, clocks, the arrivals and slacks against the released top, scan flush, four-state
# reset and latency) and the scripts on spoiled inputs while the next grade is signed off. The patched sources
# that both grades share are made first. Every part runs even when an earlier one
# failed, so that one pass shows every miss, and the target fails if any part did.
# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv, to be committed after a change that moves
# them; SIGNOFF_FLAGS_1125mhz and SIGNOFF_FLAGS_1250mhz set the flags of one grade alone, and SIGNOFF_TILE_FLAGS
# those of the tiles' runs (SIGNOFF_FLAGS=--record SIGNOFF_TILE_FLAGS= records the tops and compares the tiles
# with their record).
SIGNOFF_THREADS ?= 8
SIGNOFF_FLAGS ?=
SIGNOFF_FLAGS_1125mhz ?= $(SIGNOFF_FLAGS)
SIGNOFF_FLAGS_1250mhz ?= $(SIGNOFF_FLAGS)
SIGNOFF_TILE_FLAGS ?= $(SIGNOFF_FLAGS)
SIGNOFF_TILE_FLAGS_1125mhz ?= $(SIGNOFF_TILE_FLAGS)
SIGNOFF_TILE_FLAGS_1250mhz ?= $(SIGNOFF_TILE_FLAGS)
SIGNOFF_OUT := build/make_signoff

define signoff_grade
signoff run signoff/ttp_tile$(grade_tag_$(1))_leak.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_TILE_FLAGS_$(1)) \
	|| echo "ttp_tile$(grade_tag_$(1))_leak" >> $(SIGNOFF_OUT)/failed; \
signoff run signoff/ttp_top$(grade_tag_$(1))_mask.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS_$(1)) \
	|| echo "ttp_top$(grade_tag_$(1))_mask" >> $(SIGNOFF_OUT)/failed; \
echo "make signoff: own scripts and simulations of grade $(1) started, log $(SIGNOFF_OUT)/own_$(1).log"; \
( $(MAKE) --no-print-directory GRADE=$(1) signoff-own > $(SIGNOFF_OUT)/own_$(1).log 2>&1 \
	|| echo "own scripts of grade $(1)" >> $(SIGNOFF_OUT)/failed ) &
endef

signoff:
	@set -o pipefail; rm -rf $(SIGNOFF_OUT) && mkdir -p $(SIGNOFF_OUT) && touch $(SIGNOFF_OUT)/failed; \
	$(MAKE) --no-print-directory mask-sources || echo "patched sources" >> $(SIGNOFF_OUT)/failed; \
	$(foreach grade,$(GRADES),( $(MAKE) --no-print-directory GRADE=$(grade) tile top eco eco-views mask mask-views 2>&1 \
		| sed -u "s/^/$(grade): /" || echo "layout of grade $(grade)" >> $(SIGNOFF_OUT)/failed ) &) \
	wait; \
	$(foreach grade,$(GRADES),$(call signoff_grade,$(grade))) \
	wait; \
	$(foreach grade,$(GRADES),grep -h "^signoff-own\|^make\|FAIL" $(SIGNOFF_OUT)/own_$(grade).log | sed "s/^/$(grade): /";) \
	if [ -s $(SIGNOFF_OUT)/failed ]; then echo "make signoff: failed: $$(paste -sd, $(SIGNOFF_OUT)/failed)"; exit 1; fi; \
	echo "make signoff: every part of both grades passed"

# Own scripts and simulations of one grade's final databases: the tile after its leakage ECO and the top after
# the layer mask ECO
signoff-own:
	@failed=""; \
	$(MAKE) --no-print-directory mask-checks || failed="$$failed scripts and simulations"; \
	$(MAKE) --no-print-directory signoff-scripts-faults eco-faults mask-faults || failed="$$failed script-faults"; \
	if [ -n "$$failed" ]; then echo "signoff-own: grade $(GRADE) failed:$$failed"; exit 1; fi; \
	echo "signoff-own: grade $(GRADE), every script and simulation passed"

# Release 1.1's configurations of both grades from the same build: each tile and top after its leakage ECO
# The top comes from the RTL of the checkout, so this judges release 1.1 itself only at release 1.1's commit.
signoff-release-1-1:
	@failed=""; \
	$(foreach grade,$(GRADES),$(MAKE) --no-print-directory GRADE=$(grade) eco-signoff || failed="$$failed $(grade)";) \
	if [ -n "$$failed" ]; then echo "signoff-release-1-1: failed:$$failed"; exit 1; fi; \
	echo "signoff-release-1-1: both grades passed"

# Sign-off of a grade's closed levels before the ECO
signoff-closed:
	@failed=""; \
	signoff run signoff/ttp_tile$(GRADE_TAG).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || failed="$$failed ttp_tile$(GRADE_TAG)"; \
	signoff run signoff/ttp_top$(GRADE_TAG).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || failed="$$failed ttp_top$(GRADE_TAG)"; \
	if [ -n "$$failed" ]; then echo "signoff-closed: failed:$$failed"; exit 1; fi; \
	echo "signoff-closed: both levels of grade $(GRADE) passed"
.PHONY: signoff signoff-own signoff-closed signoff-release-1-1
