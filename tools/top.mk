# Top level stages for the Makefile
# Needs BUILD, PYTHON, the stamp function and tools/flow.mk from the Makefile.

TOP_DIR := $(BUILD)/ttp_top
TOP_SDC := constraints/ttp_top$(GRADE_TAG)_func.sdc
TOP_RTL = $(shell grep -v '^\s*\(#\|//\|$$\)' rtl/filelist.f 2>/dev/null)
TOP_GRADE := $(wildcard flow/top/grade_$(GRADE).tcl constraints/ttp_top_$(GRADE)_scan_en.sdc $(if $(wildcard flow/top/grade_$(GRADE).tcl),flow/top/pins_*.tcl))
TOP_LAYOUT := flow/libraries.tcl flow/checks.tcl flow/dont_use.tcl flow/top/settings.tcl flow/top/columns.tcl $(TOP_GRADE)
TOP_THREADS := 6

# Tile views
# The top takes the routed tile's hand-off views, which the tile's own rules write.
TILE_HANDOFF := $(BUILD)/ttp_tile/views
TILE_LIB_DIR := $(TILE_HANDOFF)
TILE_LEF := $(TILE_HANDOFF)/ttp_tile.lef
TILE_GDS := $(TILE_HANDOFF)/ttp_tile.gds
TILE_CHAINS := $(TILE_HANDOFF)/scan_chains.txt
TILE_LIBS := $(foreach corner,ss tt ff,$(TILE_LIB_DIR)/ttp_tile_$(corner).lib)

TOP_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
TOP_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(TILE_LEF)
TOP_LAYOUT_LIBS = $(TOP_MACRO_LIBS) $(TILE_LIB_DIR)/ttp_tile_ss.lib
top_layout = FLOW_TOP=ttp_top FLOW_SDC=$(TOP_SDC)
$(TOP_DIR)/%: private LAYOUT_THREADS = $(TOP_THREADS)

# Synthesis with the tiles as black boxes
$(TOP_DIR)/synth.sha: FORCE
	$(call stamp,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl tools/flow.mk tools/top.mk)

$(TOP_DIR)/synth/ttp_top.v: MACRO_LIBS = $(TOP_MACRO_LIBS)
$(TOP_DIR)/synth/ttp_top.v: BLACK_BOXES = ttp_tile
$(TOP_DIR)/synth/ttp_top.v: $(TOP_DIR)/synth.sha
	@echo "synth: ttp_top"
	@rm -rf $(@D) && mkdir -p $(@D)
	@printf '%s\n' $(TOP_RTL) > $(@D)/files.f
	@$(call synthesize,ttp_top,$(@D)/files.f,$(TOP_SDC),$(@D)) || (tail -20 $(@D)/synth.log; exit 1)
	@grep -h "FLOW-040" $(@D)/synth.log

# Floorplan: tiles, memories, rows, taps, grid, pins and scan swap
$(TOP_DIR)/floorplan.sha: $(TOP_DIR)/synth/ttp_top.v $(TILE_LIB_DIR)/ttp_tile_ss.lib FORCE
	$(call stamp,$(TOP_DIR)/synth/ttp_top.v $(TILE_LEF) $(TILE_LIB_DIR)/ttp_tile_ss.lib $(TOP_SDC) \
		$(TOP_LAYOUT) flow/top/floorplan.tcl flow/top/macros.tcl flow/top/pins.tcl flow/top/pdn.tcl \
		flow/scan_swap.tcl tools/flow.mk tools/top.mk)

$(TOP_DIR)/floorplan/floorplan.odb $(TOP_DIR)/place/placed.def: MACRO_LEFS = $(TOP_MACRO_LEFS)
$(TOP_DIR)/floorplan/floorplan.odb $(TOP_DIR)/place/placed.def: MACRO_LIBS = $(TOP_LAYOUT_LIBS)
$(TOP_DIR)/floorplan/floorplan.odb: $(TOP_DIR)/floorplan.sha
	@echo "floorplan: ttp_top"
	@rm -rf $(@D) && mkdir -p $(@D)
	@$(top_layout) FLOW_NETLIST=$(TOP_DIR)/synth/ttp_top.v \
		$(call layout,flow/top/floorplan.tcl,$(@D),floorplan) || (tail -20 $(@D)/floorplan.log; exit 1)
	@grep -h "^floorplan:\|^pins:\|^scan swap:\|^columns:" $(@D)/floorplan.log

# Placement: global placement, scan stitch, repair and legalization
$(TOP_DIR)/place.sha: $(TOP_DIR)/floorplan/floorplan.odb FORCE
	$(call stamp,$(TOP_DIR)/floorplan/floorplan.odb $(TILE_CHAINS) $(TOP_SDC) $(TOP_LAYOUT) flow/top/place.tcl \
		flow/top/pins.tcl flow/top/scan_stitch.tcl tools/flow.mk tools/top.mk)

$(TOP_DIR)/place/placed.def: $(TOP_DIR)/place.sha
	@echo "place: ttp_top"
	@rm -rf $(@D) && mkdir -p $(@D)
	@$(top_layout) FLOW_DB=$(TOP_DIR)/floorplan/floorplan.odb TILE_CHAINS=$(TILE_CHAINS) \
		$(call layout,flow/top/place.tcl,$(@D),place) || (tail -20 $(@D)/place.log; exit 1)
	@grep -h "^place:\|^scan stitch:\|^columns:" $(@D)/place.log

# Picture of the placed top, full size and at README size
$(TOP_DIR)/place/placed.png: $(TOP_DIR)/place/placed.def flow/top/picture.tcl
	@echo "picture: ttp_top"
	@PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(TOP_MACRO_LEFS)" FLOW_DEF=$< FLOW_IMAGE=$@ \
		FLOW_SMALL_IMAGE=$(@D)/placed_small.png QT_QPA_PLATFORM=offscreen \
		openroad -threads $(LAYOUT_THREADS) -no_init -no_splash -gui -exit flow/top/picture.tcl > $(@D)/picture.log 2>&1 \
		|| (tail -20 $(@D)/picture.log; exit 1)
	@grep -h "^picture:" $(@D)/picture.log

# Two-corner sessions from the tree on
# The memories' typical views serve both corners, and each corner takes the tile model of its own.
TOP_CORNER_LAYOUT := flow/corners.tcl flow/checks.tcl flow/dont_use.tcl flow/top/settings.tcl flow/top/reports.tcl $(TOP_GRADE)
top_corners = MACRO_LIBS_SLOW=$(TILE_LIB_DIR)/ttp_tile_ss.lib MACRO_LIBS_FAST=$(TILE_LIB_DIR)/ttp_tile_ff.lib
top_stage_lines = grep -h "^\(cts\|route\|final\|clock\)[a-z ]*: " $(1) | grep -v "^cts: \(gate\|u_\)"

$(TOP_DIR)/cts/cts.def $(TOP_DIR)/route/route.def $(TOP_DIR)/final/final.def: MACRO_LEFS = $(TOP_MACRO_LEFS)
$(TOP_DIR)/cts/cts.def $(TOP_DIR)/route/route.def $(TOP_DIR)/final/final.def: MACRO_LIBS = $(TOP_MACRO_LIBS)

# Clock tree: trunk, H-tree, column trees, balance and repair
$(TOP_DIR)/cts.sha: $(TOP_DIR)/place/placed.def $(TILE_LIBS) FORCE
	$(call stamp,$(TOP_DIR)/place/placed.odb $(TILE_LIB_DIR)/ttp_tile_ss.lib $(TILE_LIB_DIR)/ttp_tile_ff.lib $(TOP_SDC) \
		$(TOP_CORNER_LAYOUT) flow/top/columns.tcl flow/top/clock_trunk.tcl flow/top/cts.tcl tools/flow.mk tools/top.mk)

$(TOP_DIR)/cts/cts.def: $(TOP_DIR)/cts.sha
	@echo "cts: ttp_top"
	@rm -rf $(@D) && mkdir -p $(@D)
	@$(top_layout) $(top_corners) FLOW_DB=$(TOP_DIR)/place/placed.odb \
		$(call layout,flow/top/cts.tcl,$(@D),cts) || (tail -20 $(@D)/cts.log; exit 1)
	@$(call top_stage_lines,$(@D)/cts.log)

# Routing: global routes, repair, detailed routes and fillers
$(TOP_DIR)/route.sha: $(TOP_DIR)/cts/cts.def FORCE
	$(call stamp,$(TOP_DIR)/cts/cts.odb $(TOP_SDC) $(TOP_CORNER_LAYOUT) flow/top/route.tcl tools/flow.mk tools/top.mk)

$(TOP_DIR)/route/route.def: $(TOP_DIR)/route.sha
	@echo "route: ttp_top"
	@rm -rf $(@D) && mkdir -p $(@D)
	@$(top_layout) $(top_corners) FLOW_DB=$(TOP_DIR)/cts/cts.odb \
		$(call layout,flow/top/route.tcl,$(@D),route) || (tail -20 $(@D)/route.log; exit 1)
	@$(call top_stage_lines,$(@D)/route.log)

# Final layout, extraction and timing on the extracted wires
$(TOP_DIR)/final.sha: $(TOP_DIR)/route/route.def FORCE
	$(call stamp,$(TOP_DIR)/route/route.odb $(TOP_SDC) $(TOP_CORNER_LAYOUT) flow/top/columns.tcl flow/top/final.tcl \
		tools/flow.mk tools/top.mk)

$(TOP_DIR)/final/final.def: $(TOP_DIR)/final.sha
	@echo "final: ttp_top"
	@rm -rf $(@D) && mkdir -p $(@D)
	@$(top_layout) $(top_corners) FLOW_DB=$(TOP_DIR)/route/route.odb \
		$(call layout,flow/top/final.tcl,$(@D),final) || (tail -20 $(@D)/final.log; exit 1)
	@$(call top_stage_lines,$(@D)/final.log)

$(TOP_DIR)/final.def: $(TOP_DIR)/final/final.def
	@cp $< $@

# GDS merged with the tile's layout
# The kit has no layout for the fakeram memories, so they stay empty cells at their places.
TOP_KIT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TOP_KIT_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_PYTHON ?= $(or $(PYTHON_EXE),python3)

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def $(TILE_GDS) flow/top/gds_merge.py
	@echo "gds: ttp_top"
	@$(TOP_PYTHON) flow/top/gds_merge.py --def $< --top ttp_top --out $@.new \
		--lyt $(PLATFORM_DIR)/KLayout/asap7.lyt $(foreach lef,$(TOP_KIT_LEFS) $(TOP_MACRO_LEFS),--lef $(lef)) \
		$(foreach gds,$(TOP_KIT_GDS),--cells $(gds)) --block $(TILE_GDS) --allow-empty 'fakeram.*' \
		> $(TOP_DIR)/final/gds_merge.log 2>&1 || (tail -20 $(TOP_DIR)/final/gds_merge.log; exit 1)
	@grep -h "^gds merge" $(TOP_DIR)/final/gds_merge.log
	@mv $@.new $@

# Picture of the routed top, full size and at README size
$(TOP_DIR)/final/routed.png: $(TOP_DIR)/final.def flow/top/picture.tcl
	@echo "picture: ttp_top routed"
	@PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(TOP_MACRO_LEFS)" FLOW_DEF=$< FLOW_IMAGE=$@ FLOW_ROUTED=1 \
		FLOW_SMALL_IMAGE=$(@D)/routed_small.png QT_QPA_PLATFORM=offscreen \
		openroad -threads $(TOP_THREADS) -no_init -no_splash -gui -exit flow/top/picture.tcl > $(@D)/picture.log 2>&1 \
		|| (tail -20 $(@D)/picture.log; exit 1)

# Close-up of band column 3 in the routed top
$(TOP_DIR)/final/column.png: $(TOP_DIR)/final.def flow/top/picture_column.tcl
	@echo "picture: ttp_top column 3"
	@PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(TOP_MACRO_LEFS)" FLOW_DEF=$< FLOW_IMAGE=$@ FLOW_COLUMN=3 \
		QT_QPA_PLATFORM=offscreen openroad -threads $(TOP_THREADS) -no_init -no_splash -gui -exit \
		flow/top/picture_column.tcl > $(@D)/picture_column.log 2>&1 || (tail -20 $(@D)/picture_column.log; exit 1)
	@grep -h "^picture:" $(@D)/picture_column.log

# Hand-off views
# Each timing model is written in a session with its corner alone, since a session with several gives every
# model the slow corner's clock to output. Each reads the tile model of its corner.
TOP_VIEWS := $(TOP_DIR)/views
TOP_VIEW_CORNERS := ss tt ff

$(TOP_DIR)/views.sha: $(TOP_DIR)/final.gds FORCE
	$(call stamp,$(TOP_DIR)/final/final.odb $(TOP_DIR)/final/ttp_top.spef $(TOP_DIR)/final/ttp_top.v \
		$(TOP_DIR)/final.gds $(TOP_DIR)/place/scan_chains.txt $(TILE_LIBS) $(TOP_SDC) constraints/ttp_top_shift.sdc $(TOP_LAYOUT) \
		flow/top/reports.tcl flow/top/views.tcl flow/top/abstract.tcl tools/flow.mk tools/top.mk)

$(TOP_VIEWS)/ttp_top_func.sdc: MACRO_LEFS = $(TOP_MACRO_LEFS)
$(TOP_VIEWS)/ttp_top_func.sdc: MACRO_LIBS =
$(TOP_VIEWS)/ttp_top_func.sdc: $(TOP_DIR)/views.sha
	@echo "views: ttp_top"
	@rm -rf $(@D) && mkdir -p $(@D)/logs
	@cp $(TOP_DIR)/final.gds $(@D)/ttp_top.gds
	@cp $(TOP_DIR)/final/ttp_top.v $(TOP_DIR)/final/ttp_top.spef $(TOP_DIR)/place/scan_chains.txt $(@D)/
	@FLOW_TOP=ttp_top FLOW_DB=$(TOP_DIR)/final/final.odb \
		$(call layout,flow/top/abstract.tcl,$(@D),logs/abstract) || (tail -20 $(@D)/logs/abstract.log; exit 1)
	@grep -h "^views:" $(@D)/logs/abstract.log
	@grep -v '^\s*set_driving_cell' constraints/ttp_top_shift.sdc > $(@D)/ttp_top_shift.sdc
	@grep -v '^\s*set_driving_cell' $(TOP_SDC) > $@.new
	@mv $@.new $@

$(TOP_VIEWS)/ttp_top_%.lib: MACRO_LEFS = $(TOP_MACRO_LEFS)
$(TOP_VIEWS)/ttp_top_%.lib: private MACRO_LIBS = $(TOP_MACRO_LIBS) $(TILE_LIB_DIR)/ttp_tile_$*.lib
$(TOP_VIEWS)/ttp_top_%.lib: $(TOP_VIEWS)/ttp_top_func.sdc
	@echo "views: ttp_top $*"
	@FLOW_TOP=ttp_top FLOW_CORNER=$(shell echo $* | tr a-z A-Z) FLOW_DB=$(TOP_DIR)/final/final.odb \
		FLOW_SDC=$< FLOW_SPEF=$(@D)/ttp_top.spef \
		$(call layout,flow/top/views.tcl,$(@D),logs/views_$*) || (tail -20 $(@D)/logs/views_$*.log; exit 1)
	@grep -h "^views\|^clock: " $(@D)/logs/views_$*.log

# Floorplan and scan check of the placed top
# The tile's chain record gives the length of each tile chain that a top chain passes through.
TOP_CHECK = $(PYTHON) scripts/check_floorplan.py --level ttp_top --def $(TOP_DIR)/place/placed.def \
	--settings flow/top/settings.tcl --chains $(TOP_DIR)/place/scan_chains.txt --limits signoff/ttp_top$(GRADE_TAG).limits.toml \
	--block-chains ttp_tile=$(TILE_CHAINS) $(foreach lef,$(TOP_MACRO_LEFS),--lef $(lef))

$(TOP_DIR)/place/check.txt: $(TOP_DIR)/place/placed.def scripts/check_floorplan.py flow/top/settings.tcl
	@set -o pipefail; $(TOP_CHECK) | tee $@.new
	@mv $@.new $@

# Floorplan check of the top on spoiled inputs
# Each fault must make the check fail, which shows that it can.
top-check-faults: $(TOP_DIR)/place/placed.def
	@for fault in pin_side chain utilization macro; do \
		if $(TOP_CHECK) --fault $$fault > $(TOP_DIR)/place/fault_$$fault.txt; then \
			echo "top-check-faults: $$fault was not caught"; exit 1; \
		else grep -h "^FAIL" $(TOP_DIR)/place/fault_$$fault.txt | sed "s/^/$$fault: /"; fi; \
	done

# Early sign-off on the placed top
top-early: $(TOP_DIR)/place/placed.def
	signoff run signoff/ttp_top$(GRADE_TAG).toml --early $< --out $(TOP_DIR)/early

top-synth: $(TOP_DIR)/synth/ttp_top.v
top-floorplan: $(TOP_DIR)/floorplan/floorplan.odb
top-place: $(TOP_DIR)/place/placed.def
top-picture: $(TOP_DIR)/place/placed.png
top-check: $(TOP_DIR)/place/check.txt
top-cts: $(TOP_DIR)/cts/cts.def
top-route: $(TOP_DIR)/route/route.def
top-final: $(TOP_DIR)/final.gds $(TOP_DIR)/final/routed.png $(TOP_DIR)/final/column.png
top-views: $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_VIEWS)/ttp_top_$(corner).lib)
top: top-final top-views
.PHONY: top-cts top-route top-final top-views top top-synth top-floorplan top-place top-picture top-check top-check-faults top-early

# Placement gate on spoiled inputs
# Each spoiled input must stop the placement step of its level on its own check, which shows that the check can
# fail. The SDC faults drop the output delays or add a delay on a port that does not exist, and the database faults
# move a macro onto another or take a power pin off VDD. The tile has no macros, so its macro fault is not made.
GATE_DIR := $(BUILD)_gates
GATE_FAULTS := ttp_tile/unconstrained ttp_tile/unmatched ttp_tile/supply \
	ttp_top/unconstrained ttp_top/unmatched ttp_top/macro ttp_top/supply

define gate_rules
$(GATE_DIR)/$(1)/%.txt: MACRO_LEFS = $(2)
$(GATE_DIR)/$(1)/%.txt: MACRO_LIBS = $(3)
$(GATE_DIR)/$(1)/%.txt: $(BUILD)/$(1)/floorplan/floorplan.odb flow/checks.tcl flow/gate_faults.tcl FORCE
	@echo "gate fault: $(1) $$*"
	@rm -rf $$(@D)/$$* $$@ && mkdir -p $$(@D)/$$*
	@dir=$$(@D)/$$*; db=$$<; sdc=constraints/$(1)_func.sdc; \
	case $$* in \
		unconstrained) grep -v '^set_output_delay' $$$$sdc > $$$$dir/spoiled.sdc; sdc=$$$$dir/spoiled.sdc; \
			expect="unconstrained endpoints";; \
		unmatched) (cat $$$$sdc; echo 'set_input_delay 100 -clock core_clk [get_ports hit_spare]') > $$$$dir/spoiled.sdc; \
			sdc=$$$$dir/spoiled.sdc; expect="match nothing";; \
		macro) expect="illegal macros";; \
		supply) expect="supply pins off their rail";; \
	esac; \
	if [ $$* = macro ] || [ $$* = supply ]; then \
		FLOW_DB=$$$$db FLOW_FAULT=$$* $$(call layout,flow/gate_faults.tcl,$$$$dir,spoil) || (tail -5 $$$$dir/spoil.log; exit 1) || exit 1; \
		grep -h "^gate faults:" $$$$dir/spoil.log; db=$$$$dir/spoiled.odb; \
	fi; \
	start=$$$$(date +%s); \
	if FLOW_TOP=$(1) FLOW_DB=$$$$db FLOW_SDC=$$$$sdc TILE_CHAINS=$(TILE_CHAINS) $$(call layout,$(4),$$$$dir,place); then \
		echo "flow-gate-faults: $(1) $$* was not caught"; exit 1; \
	fi; \
	if ! grep -h -A2 "checks: .*$$$$expect" $$$$dir/place.log > $$@.new; then \
		echo "flow-gate-faults: $(1) $$* stopped, but not on its check"; tail -5 $$$$dir/place.log; exit 1; \
	fi; \
	sed "s/^/$(1) $$*: /" $$@.new; echo "$(1) $$*: stopped after $$$$(( $$$$(date +%s) - start )) s"; mv $$@.new $$@
endef
$(eval $(call gate_rules,ttp_tile,,,flow/tile/place.tcl))
$(eval $(call gate_rules,ttp_top,$(TOP_MACRO_LEFS),$(TOP_LAYOUT_LIBS),flow/top/place.tcl))

flow-gate-faults: $(foreach fault,$(GATE_FAULTS),$(GATE_DIR)/$(fault).txt)
.PHONY: flow-gate-faults
