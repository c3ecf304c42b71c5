# Gila-TTP build

SHELL := /bin/bash
.DELETE_ON_ERROR:

BUILD := build/flow
PYTHON ?= python3

include tools/flow.mk

# Levels
LEVELS := ttp_tile
ttp_tile_short := tile
ttp_tile_rtl := rtl/ttp_pkg.sv rtl/ttp_clock_gate.sv $(sort $(wildcard rtl/ttp_tile_*.sv)) rtl/ttp_tile.sv
ttp_tile_macro_libs :=
ttp_tile_macro_lefs :=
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

# Stages of one level
define level_rules
$(1)_dir := $(BUILD)/$(1)
$(1)_sdc := constraints/$(1)_func.sdc
$(1)_layout := flow/libraries.tcl flow/dont_use.tcl flow/checks.tcl flow/$$($(1)_short)/settings.tcl

$$($(1)_dir)/synth.sha: FORCE
	$$(call stamp,$$($(1)_rtl) $$($(1)_sdc) tools/synth.tcl tools/flow.mk)

$$($(1)_dir)/synth/$(1).v: MACRO_LIBS = $$($(1)_macro_libs)
$$($(1)_dir)/synth/$(1).v: BLACK_BOXES = $$($(1)_black_boxes)
$$($(1)_dir)/synth/$(1).v: $$($(1)_dir)/synth.sha
	@echo "synth: $(1)"
	@rm -rf $$(@D) && mkdir -p $$(@D)
	@printf '%s\n' $$($(1)_rtl) > $$(@D)/files.f
	@$$(call synthesize,$(1),$$(@D)/files.f,$$($(1)_sdc),$$(@D)) || (tail -20 $$(@D)/synth.log; exit 1)
	@grep -h "FLOW-040" $$(@D)/synth.log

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
		--chains $$($(1)_dir)/place/scan_chains.txt --limits signoff/$(1).limits.toml \
		$$(foreach lef,$$($(1)_macro_lefs),--lef $$(lef)) | tee $$@.new
	@mv $$@.new $$@

$$($(1)_dir)/equiv/report.json: $$($(1)_dir)/place/placed.def
	@echo "equiv: $(1)"
	@$$(call equivalence,$(1),$$($(1)_dir)/synth/files.f,$$($(1)_dir)/place/placed.v,$$($(1)_dir)/equiv)

$$($(1)_short)-synth: $$($(1)_dir)/synth/$(1).v
$$($(1)_short)-floorplan: $$($(1)_dir)/floorplan/floorplan.odb
$$($(1)_short)-place: $$($(1)_dir)/place/placed.def
$$($(1)_short)-picture: $$($(1)_dir)/place/placed.png
$$($(1)_short)-check: $$($(1)_dir)/place/check.txt
$$($(1)_short)-equiv: $$($(1)_dir)/equiv/report.json
$$($(1)_short)-early: $$($(1)_dir)/place/placed.def
	signoff run signoff/$(1).toml --early $$< --out $$($(1)_dir)/early
.PHONY: $$($(1)_short)-synth $$($(1)_short)-floorplan $$($(1)_short)-place $$($(1)_short)-picture \
	$$($(1)_short)-check $$($(1)_short)-equiv $$($(1)_short)-early
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Top level stages, with the tiles as hard blocks
include tools/top.mk

# All levels
synth: $(foreach level,$(LEVELS),$($(level)_short)-synth)
floorplan: $(foreach level,$(LEVELS),$($(level)_short)-floorplan)
place: $(foreach level,$(LEVELS),$($(level)_short)-place)

# Floorplan check on spoiled inputs
# Each fault must make the check fail, which shows that it can.
check-floorplan-faults: $(BUILD)/ttp_tile/place/placed.def
	@for fault in pin_side chain utilization macro; do \
		if $(PYTHON) scripts/check_floorplan.py --level ttp_tile --def $< --settings flow/tile/settings.tcl \
			--chains $(BUILD)/ttp_tile/place/scan_chains.txt --limits signoff/ttp_tile.limits.toml \
			--fault $$fault > $(BUILD)/ttp_tile/place/fault_$$fault.txt; then \
			echo "check-floorplan-faults: $$fault was not caught"; exit 1; \
		else grep -h "^FAIL" $(BUILD)/ttp_tile/place/fault_$$fault.txt | sed "s/^/$$fault: /"; fi; \
	done
.PHONY: check-floorplan-faults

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
