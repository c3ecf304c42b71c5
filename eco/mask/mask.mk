# Layer mask ECO of the released top (release 1.2)
# Needs BUILD, PYTHON, the stamp function and the variables of tools/flow.mk, tools/top.mk and eco/eco.mk. The
# ECO reads the top after the leakage ECO under $(ECO_BUILD) and writes only under $(MASK_BUILD) and, for the
# patched sources that both grades share, under $(MASK_SRC).

MASK_SRC := build/mask/src
MASK_DESIGN := build/mask/design.json
MASK_BUILD := $(GRADE_ROOT)/mask_flow
MASK_TOP := $(MASK_BUILD)/ttp_top
MASK_VIEWS := $(MASK_TOP)/views
MASK_THREADS := 4
MASK_CASES := $(wildcard eco/mask/cases/*)
$(MASK_BUILD)/%: private LAYOUT_THREADS = $(MASK_THREADS)

# Patched copies of the RTL, the bench and the model
# rtl/, tb/ and model/ hold the design without the layer masks. The RTL copy, which the layout reads, is made
# apart from the bench and the model, so that a change of the bench does not redo the layout.
$(MASK_SRC)/rtl.sha: FORCE
	$(call stamp,eco/mask/rtl.patch $(shell find rtl -type f | sort))

$(MASK_SRC)/rtl/filelist.f: $(MASK_SRC)/rtl.sha
	@echo "mask: patched RTL"
	@rm -rf $(MASK_SRC)/rtl && mkdir -p $(MASK_SRC)
	@cp -r rtl $(MASK_SRC)/
	@patch -s -p1 -d $(MASK_SRC) < eco/mask/rtl.patch
	@grep -c "" eco/mask/rtl.patch | sed "s/^/mask: applied eco\/mask\/rtl.patch, lines /"

$(MASK_SRC)/bench.sha: FORCE
	$(call stamp,eco/mask/tb.patch eco/mask/model.patch $(shell find tb model -type f | sort))

$(MASK_SRC)/tb/ttp_tb.sv: $(MASK_SRC)/bench.sha
	@echo "mask: patched bench and model"
	@rm -rf $(MASK_SRC)/tb $(MASK_SRC)/model && mkdir -p $(MASK_SRC)
	@cp -r tb model $(MASK_SRC)/
	@for patch in eco/mask/tb.patch eco/mask/model.patch; do patch -s -p1 -d $(MASK_SRC) < $$patch || exit 1; done
	@echo "mask: applied eco/mask/tb.patch and eco/mask/model.patch"

$(MASK_DESIGN): $(MASK_SRC)/rtl/filelist.f $(MASK_SRC)/tb/ttp_tb.sv $(MASK_CASES) eco/mask/design.py \
		eco/mask/bench_runs.txt design.json
	@$(PYTHON) eco/mask/design.py --design design.json --sources $(MASK_SRC) --runs eco/mask/bench_runs.txt \
		--cases eco/mask/cases --out $@

# The 1.25 GHz grade's design file names its own clock periods and constraints
MASK_DESIGN_1250MHZ := build/mask/design_1250mhz.json
$(MASK_DESIGN_1250MHZ): $(MASK_SRC)/rtl/filelist.f $(MASK_SRC)/tb/ttp_tb.sv $(MASK_CASES) eco/mask/design.py \
		eco/mask/bench_runs.txt designs/ttp_top_1250mhz.json
	@$(PYTHON) eco/mask/design.py --design designs/ttp_top_1250mhz.json --sources $(MASK_SRC) \
		--runs eco/mask/bench_runs.txt --cases eco/mask/cases --out $@

mask-sources: $(MASK_DESIGN) $(MASK_DESIGN_1250MHZ)
.PHONY: mask-sources

# Synthesis of the patched top with the grade's settings
# The released top's synthesis records how it built each operator (choices.txt). The patched top's synthesis
# builds them as recorded wherever the operator and the registers it feeds are unchanged, so that logic which
# the change leaves alone keeps its structure, and the proof of the changed top against the new netlist
# pairs it with the released cells. Without the record, the perceptron's multipliers came out in other
# structures, and two product registers of the 1.125 GHz grade stayed undecided (record mask-eco-3).
MASK_RTL = $(shell grep -v '^\s*\(#\|//\|$$\)' rtl/filelist.f 2>/dev/null | sed "s|^|$(MASK_SRC)/|")
MASK_LIKE := $(TOP_DIR)/synth/choices.txt
$(MASK_BUILD)/synth.sha: $(MASK_SRC)/rtl/filelist.f $(TOP_DIR)/synth/ttp_top.v FORCE
	$(call stamp,$(MASK_RTL) $(TOP_SDC) $(MASK_LIKE) tools/synth.tcl tools/flow.mk)

$(MASK_BUILD)/synth/ttp_top.v: MACRO_LIBS = $(TOP_MACRO_LIBS)
$(MASK_BUILD)/synth/ttp_top.v: BLACK_BOXES = ttp_tile
$(MASK_BUILD)/synth/ttp_top.v: export SYNTH_LIKE = $(MASK_LIKE)
$(MASK_BUILD)/synth/ttp_top.v: $(MASK_BUILD)/synth.sha
	@echo "mask: synthesis of the patched top"
	@rm -rf $(@D) && mkdir -p $(@D)
	@printf '%s\n' $(MASK_RTL) > $(@D)/files.f
	@$(call synthesize,ttp_top,$(@D)/files.f,$(TOP_SDC),$(@D)) || (tail -20 $(@D)/synth.log; exit 1)
	@$(call synth_summary,$(@D))

# Inputs of the layout steps
# Each step has a stamp of its own scripts and of the step before, so a change redoes the steps from there on.
MASK_COMMON := flow/libraries.tcl flow/corners.tcl flow/checks.tcl flow/dont_use.tcl flow/top/settings.tcl \
	flow/top/columns.tcl flow/top/reports.tcl $(TOP_GRADE)
mask_inputs = FLOW_TOP=ttp_top FLOW_SDC=$(TOP_SDC) ECO_SHIFT_SDC=constraints/ttp_top_shift.sdc \
	ECO_RELEASED=$(MASK_TOP)/netlist/released.txt ECO_CHANGED_NETS=$(MASK_TOP)/netlist/changed_nets.txt \
	FLOW_REPAIR_SETTINGS=tools/eco_settings.tcl ECO_ROUTE_MODE=$(MASK_ROUTE_MODE) $(top_eco_corners)
$(MASK_TOP)/%: private MACRO_LEFS = $(TOP_ECO_LEFS)
$(MASK_TOP)/%: private MACRO_LIBS = $(TOP_MACRO_LIBS)

$(MASK_TOP)/mask.sha: $(MASK_BUILD)/synth/ttp_top.v $(TOP_ECO)/final/final.def FORCE
	$(call stamp,$(MASK_BUILD)/synth/ttp_top.v $(TOP_ECO)/final/final.odb $(TOP_CLOSED)/place/scan_chains.txt \
		$(TILE_ECO_VIEWS)/ttp_tile.lef $(TILE_ECO_VIEWS)/ttp_tile_ss.lib $(TILE_ECO_VIEWS)/ttp_tile_ff.lib \
		$(TOP_SDC) constraints/ttp_top_shift.sdc $(MASK_COMMON) eco/mask/dump.tcl eco/mask/cones.py)

mask_step_stamp = $(call stamp,$(1) $(MASK_COMMON) $(TOP_SDC) constraints/ttp_top_shift.sdc tools/eco_settings.tcl)
$(MASK_TOP)/netlist.sha: $(MASK_TOP)/plan/plan.txt FORCE
	$(call mask_step_stamp,$< eco/mask/netlist.tcl)
$(MASK_TOP)/repair.sha: $(MASK_TOP)/netlist/netlist.odb FORCE
	$(call mask_step_stamp,$< eco/mask/repair.tcl)
MASK_ROUTE = $(if $(filter held,$(MASK_ROUTE_MODE)),eco/mask/route_pick.tcl eco/mask/route_held.tcl \
	eco/mask/route_fill.tcl eco/mask/wiring.py $(TOP_ECO)/final/final.def,eco/mask/route.tcl)
$(MASK_TOP)/route.sha: $(MASK_TOP)/repair/repair.odb FORCE
	$(call mask_step_stamp,$< $(MASK_ROUTE))
$(MASK_TOP)/extract.sha: $(MASK_TOP)/route/route.odb FORCE
	$(call mask_step_stamp,$< flow/top/final.tcl)
$(MASK_TOP)/fix.sha: $(MASK_TOP)/extract/final.odb FORCE
	$(call mask_step_stamp,$< eco/mask/fix.tcl)
$(MASK_TOP)/fix_route.sha: $(MASK_TOP)/fix/fix_placed.odb FORCE
	$(call mask_step_stamp,$< $(MASK_TOP)/fix/fix_nets.txt $(MASK_ROUTE))
$(MASK_TOP)/extract2.sha: $(MASK_TOP)/fix_route/route.odb FORCE
	$(call mask_step_stamp,$< flow/top/final.tcl)
$(MASK_TOP)/fix2.sha: $(MASK_TOP)/extract2/final.odb FORCE
	$(call mask_step_stamp,$< eco/mask/fix.tcl)
$(MASK_TOP)/fix2_route.sha: $(MASK_TOP)/fix2/fix_placed.odb FORCE
	$(call mask_step_stamp,$< $(MASK_TOP)/fix2/fix_nets.txt $(MASK_ROUTE))
$(MASK_TOP)/swap.sha: $(MASK_TOP)/fix2_route/route.odb FORCE
	$(call mask_step_stamp,$< $(MASK_TOP)/fix2_route/route.def eco/mask/swap.tcl scripts/extract_wires.tcl \
		tools/check_timer.tcl)
$(MASK_TOP)/final.sha: $(MASK_TOP)/swap/swap.odb FORCE
	$(call mask_step_stamp,$< flow/top/final.tcl)

# Changed cones: the patched netlist against the released database
$(MASK_TOP)/plan/plan.txt: private MACRO_LIBS = $(TOP_MACRO_LIBS) $(TILE_ECO_VIEWS)/ttp_tile_ss.lib
$(MASK_TOP)/plan/plan.txt: $(MASK_TOP)/mask.sha
	@echo "mask: changed cones"
	@rm -rf $(@D) && mkdir -p $(@D)
	@DUMP_NETLIST=$(MASK_BUILD)/synth/ttp_top.v DUMP_OUT=$(@D)/synth.dump \
		$(call layout,eco/mask/dump.tcl,$(@D),dump_synth) || (tail -20 $(@D)/dump_synth.log; exit 1)
	@FLOW_DB=$(TOP_ECO)/final/final.odb DUMP_OUT=$(@D)/layout.dump \
		$(call layout,eco/mask/dump.tcl,$(@D),dump_layout) || (tail -20 $(@D)/dump_layout.log; exit 1)
	@$(PYTHON) eco/mask/cones.py --synth $(@D)/synth.dump --layout $(@D)/layout.dump --out $@.new
	@mv $@.new $@

# New cells, clocking, scan and placement
$(MASK_TOP)/netlist/netlist.odb: $(MASK_TOP)/netlist.sha
	@echo "mask: netlist and placement"
	@rm -rf $(@D) && mkdir -p $(@D)
	@$(mask_inputs) FLOW_DB=$(TOP_ECO)/final/final.odb ECO_PLAN=$(MASK_TOP)/plan/plan.txt ECO_CHAINS=$(TOP_CLOSED)/place/scan_chains.txt \
		$(call layout,eco/mask/netlist.tcl,$(@D),netlist) || (tail -20 $(@D)/netlist.log; exit 1)
	@grep -h "^eco: [a-z0-9]" $(@D)/netlist.log | grep -v "anchor at\|masks on"

# Repair of the new nets on their placement
$(MASK_TOP)/repair/repair.odb: $(MASK_TOP)/repair.sha
	@echo "mask: repair"
	@rm -rf $(@D) && mkdir -p $(@D)
	@$(mask_inputs) FLOW_DB=$(MASK_TOP)/netlist/netlist.odb $(call layout,eco/mask/repair.tcl,$(@D),repair) || (tail -20 $(@D)/repair.log; exit 1)
	@grep -h "^eco: " $(@D)/repair.log

# Routing of the new and changed nets, and extraction
# Arguments: database, folder, and the list of nets after the last repairs (empty for the first routing).
# MASK_ROUTE_MODE=router (the default): one session tears up the new and changed nets and routes them
# incrementally; the router keeps other wires where it can, and moves some, clock trunks among them.
# MASK_ROUTE_MODE=held: three sessions and two scripts, kept to repeat record mask-eco-2. The first picks the
# nets to route and writes the design, the second routes them with the clock wires held (with keep-out
# blockages beside them unless MASK_CLOCK_KEEPOUT=0), the third reads the spliced design back, fills and
# checks it. Neither meets the clock arrival limit of review item M2, and the held routing costs released
# paths more setup (record mask-eco-2).
MASK_ROUTE_MODE ?= router
MASK_CLOCK_KEEPOUT ?= 2
define mask_route_router
@$(mask_inputs) FLOW_DB=$(1) ECO_ROUTE_NETS=$(3) $(call layout,eco/mask/route.tcl,$(2),route) \
	|| (tail -20 $(2)/route.log; exit 1)
@grep -h "^eco: " $(2)/route.log
endef
define mask_route_held
@$(mask_inputs) FLOW_DB=$(1) ECO_ROUTE_NETS=$(3) $(call layout,eco/mask/route_pick.tcl,$(2),route) \
	|| (tail -20 $(2)/route.log; exit 1)
@$(PYTHON) eco/mask/wiring.py grown --released-def $(TOP_ECO)/final/final.def --current-def $(2)/held.def \
	--nets $(2)/route_nets.txt --out $(2)/grown.txt $(if $(3),--listed)
@$(mask_inputs) ECO_HELD_DEF=$(2)/held.def ECO_ROUTE_LIST=$(2)/route_nets.txt ECO_GROWN=$(2)/grown.txt ECO_HOLD=clock \
	ECO_CLOCK_KEEPOUT=$(MASK_CLOCK_KEEPOUT) \
	$(call layout,eco/mask/route_held.tcl,$(2),route_held) || (tail -20 $(2)/route_held.log; exit 1)
@$(PYTHON) eco/mask/wiring.py splice --held-def $(2)/held.def --routed-def $(2)/routed.def \
	--nets $(2)/regular_nets.txt --branches $(2)/branches.txt --out $(2)/spliced.def
@$(mask_inputs) ECO_SPLICED_DEF=$(2)/spliced.def ECO_DESIGN_FACTS=$(2)/design_facts.txt \
	$(call layout,eco/mask/route_fill.tcl,$(2),route_fill) || (tail -20 $(2)/route_fill.log; exit 1)
@grep -h "^eco: " $(2)/route.log $(2)/route_held.log $(2)/route_fill.log
endef
$(MASK_TOP)/route/route.odb: $(MASK_TOP)/route.sha
	@echo "mask: routing"
	@rm -rf $(@D) && mkdir -p $(@D)
	$(call mask_route_$(MASK_ROUTE_MODE),$(MASK_TOP)/repair/repair.odb,$(@D),)

$(MASK_TOP)/extract/final.odb: $(MASK_TOP)/extract.sha
	@echo "mask: extraction of the routed ECO"
	@rm -rf $(@D) && mkdir -p $(@D)
	@$(mask_inputs) FLOW_DB=$(MASK_TOP)/route/route.odb $(call layout,flow/top/final.tcl,$(@D),final) || (tail -20 $(@D)/final.log; exit 1)
	@$(call top_stage_lines,$(@D)/final.log) | grep "^final: [sf]"

# Last repairs on the extracted wires, routed again, in two rounds
# The buffers of the first round's repairs lengthen their nets once routed, and a new path into the AXI
# response register lost 21 ps between the repair and the routing at 1.25 GHz; the second round repairs on
# the routed first round.
$(MASK_TOP)/fix/fix_placed.odb: $(MASK_TOP)/fix.sha
	@echo "mask: last repairs"
	@rm -rf $(@D) && mkdir -p $(@D)
	@$(mask_inputs) FLOW_DB=$(MASK_TOP)/route/route.odb FLOW_SPEF=$(MASK_TOP)/extract/ttp_top.spef \
		$(call layout,eco/mask/fix.tcl,$(@D),fix) || (tail -20 $(@D)/fix.log; exit 1)
	@grep -h "^eco: " $(@D)/fix.log

$(MASK_TOP)/fix_route/route.odb: $(MASK_TOP)/fix_route.sha
	@echo "mask: routing after the last repairs"
	@rm -rf $(@D) && mkdir -p $(@D)
	$(call mask_route_$(MASK_ROUTE_MODE),$(MASK_TOP)/fix/fix_placed.odb,$(@D),$(MASK_TOP)/fix/fix_nets.txt)

$(MASK_TOP)/extract2/final.odb: $(MASK_TOP)/extract2.sha
	@echo "mask: extraction after the first round of last repairs"
	@rm -rf $(@D) && mkdir -p $(@D)
	@$(mask_inputs) FLOW_DB=$(MASK_TOP)/fix_route/route.odb $(call layout,flow/top/final.tcl,$(@D),final) || (tail -20 $(@D)/final.log; exit 1)
	@$(call top_stage_lines,$(@D)/final.log) | grep "^final: [sf]"

$(MASK_TOP)/fix2/fix_placed.odb: $(MASK_TOP)/fix2.sha
	@echo "mask: last repairs, second round"
	@rm -rf $(@D) && mkdir -p $(@D)
	@$(mask_inputs) FLOW_DB=$(MASK_TOP)/fix_route/route.odb FLOW_SPEF=$(MASK_TOP)/extract2/ttp_top.spef \
		$(call layout,eco/mask/fix.tcl,$(@D),fix) || (tail -20 $(@D)/fix.log; exit 1)
	@grep -h "^eco: " $(@D)/fix.log

$(MASK_TOP)/fix2_route/route.odb: $(MASK_TOP)/fix2_route.sha
	@echo "mask: routing after the second round"
	@rm -rf $(@D) && mkdir -p $(@D)
	$(call mask_route_$(MASK_ROUTE_MODE),$(MASK_TOP)/fix2/fix_placed.odb,$(@D),$(MASK_TOP)/fix2/fix_nets.txt)

# Threshold swaps on the routed second round, timed on wires extracted as sign-off extracts them
# Routing the second round's repairs moved released wires again, and sign-off then read 2.2 ps of setup
# missed on a released path into the configuration's read data at 1.25 GHz, where the router's own
# extraction had read 11 ps. Swaps change no wire, so nothing is routed after them.
$(MASK_TOP)/swap/swap.odb: $(MASK_TOP)/swap.sha
	@echo "mask: threshold swaps on sign-off's wires"
	@rm -rf $(@D) && mkdir -p $(@D)
	@$(call extract_wires,ttp_top,$(MASK_TOP)/fix2_route/route.def,$(@D)/wires.spef,$(TOP_KIT_LEFS) $(TOP_ECO_LEFS))
	@$(mask_inputs) FLOW_DB=$(MASK_TOP)/fix2_route/route.odb FLOW_SPEF=$(@D)/wires.spef FLOW_TIMER=tools/check_timer.tcl \
		$(call layout,eco/mask/swap.tcl,$(@D),swap) || (tail -20 $(@D)/swap.log; exit 1)
	@grep -h "^eco: " $(@D)/swap.log

# Extract and time the final database by the flow's own final stage
$(MASK_TOP)/final/final.def: $(MASK_TOP)/final.sha
	@echo "final: ttp_top after the layer mask ECO"
	@rm -rf $(@D) && mkdir -p $(@D)
	@$(mask_inputs) FLOW_DB=$(MASK_TOP)/swap/swap.odb $(call layout,flow/top/final.tcl,$(@D),final) || (tail -20 $(@D)/final.log; exit 1)
	@$(call top_stage_lines,$(@D)/final.log)

$(MASK_TOP)/final.def: $(MASK_TOP)/final/final.def
	@cp $< $@

# Stream the top with the tile ECO's layout
$(MASK_TOP)/final.gds: $(MASK_TOP)/final.def $(TILE_ECO_VIEWS)/ttp_tile_func.sdc flow/top/gds_merge.py
	@echo "gds: ttp_top after the layer mask ECO"
	@$(TOP_PYTHON) flow/top/gds_merge.py --def $< --top ttp_top --out $@.new \
		--lyt $(PLATFORM_DIR)/KLayout/asap7.lyt $(foreach lef,$(TOP_KIT_LEFS) $(TOP_ECO_LEFS),--lef $(lef)) \
		$(foreach gds,$(TOP_KIT_GDS),--cells $(gds)) --block $(TILE_ECO_VIEWS)/ttp_tile.gds --allow-empty 'fakeram.*' \
		> $(MASK_TOP)/final/gds_merge.log 2>&1 || (tail -20 $(MASK_TOP)/final/gds_merge.log; exit 1)
	@grep -h "^gds merge" $(MASK_TOP)/final/gds_merge.log
	@mv $@.new $@

# Draw the routed top and band column 3
$(MASK_TOP)/final/routed.png: $(MASK_TOP)/final.def flow/top/picture.tcl
	@echo "picture: ttp_top after the layer mask ECO"
	@PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(TOP_ECO_LEFS)" FLOW_DEF=$< FLOW_IMAGE=$@ FLOW_ROUTED=1 \
		FLOW_SMALL_IMAGE=$(@D)/routed_small.png QT_QPA_PLATFORM=offscreen \
		openroad -threads $(MASK_THREADS) -no_init -no_splash -gui -exit flow/top/picture.tcl > $(@D)/picture.log 2>&1 \
		|| (tail -20 $(@D)/picture.log; exit 1)

$(MASK_TOP)/final/column.png: $(MASK_TOP)/final.def flow/top/picture_column.tcl
	@echo "picture: ttp_top column 3 after the layer mask ECO"
	@PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(TOP_ECO_LEFS)" FLOW_DEF=$< FLOW_IMAGE=$@ FLOW_COLUMN=3 \
		QT_QPA_PLATFORM=offscreen openroad -threads $(MASK_THREADS) -no_init -no_splash -gui -exit \
		flow/top/picture_column.tcl > $(@D)/picture_column.log 2>&1 || (tail -20 $(@D)/picture_column.log; exit 1)
	@grep -h "^picture:" $(@D)/picture_column.log

# Hand-off views of the changed top
# As for the leakage ECO, each timing model is written in a session with its corner alone. The scan chains are
# the ECO's, which the netlist step wrote.
$(MASK_VIEWS)/ttp_top_func.sdc: private MACRO_LEFS = $(TOP_ECO_LEFS)
$(MASK_VIEWS)/ttp_top_func.sdc: private MACRO_LIBS =
$(MASK_VIEWS)/ttp_top_func.sdc: $(MASK_TOP)/final.gds flow/top/abstract.tcl
	@echo "views: ttp_top after the layer mask ECO"
	@rm -rf $(@D) && mkdir -p $(@D)/logs
	@cp $(MASK_TOP)/final.gds $(@D)/ttp_top.gds
	@cp $(MASK_TOP)/final/ttp_top.v $(MASK_TOP)/final/ttp_top.spef $(MASK_TOP)/netlist/scan_chains.txt $(@D)/
	@FLOW_TOP=ttp_top FLOW_DB=$(MASK_TOP)/final/final.odb \
		$(call layout,flow/top/abstract.tcl,$(@D),logs/abstract) || (tail -20 $(@D)/logs/abstract.log; exit 1)
	@grep -h "^views:" $(@D)/logs/abstract.log
	@grep -v '^\s*set_driving_cell' constraints/ttp_top_shift.sdc > $(@D)/ttp_top_shift.sdc
	@grep -v '^\s*set_driving_cell' $(TOP_SDC) > $@.new
	@mv $@.new $@

$(MASK_VIEWS)/ttp_top_%.lib: private MACRO_LEFS = $(TOP_ECO_LEFS)
$(MASK_VIEWS)/ttp_top_%.lib: private MACRO_LIBS = $(TOP_MACRO_LIBS) $(TILE_ECO_VIEWS)/ttp_tile_$*.lib
$(MASK_VIEWS)/ttp_top_%.lib: $(MASK_VIEWS)/ttp_top_func.sdc $(TILE_ECO_VIEWS)/ttp_tile_%.lib flow/top/views.tcl
	@echo "views: ttp_top $* after the layer mask ECO"
	@FLOW_TOP=ttp_top FLOW_CORNER=$(shell echo $* | tr a-z A-Z) FLOW_DB=$(MASK_TOP)/final/final.odb \
		FLOW_SDC=$< FLOW_SPEF=$(@D)/ttp_top.spef \
		$(call layout,flow/top/views.tcl,$(@D),logs/views_$*) || (tail -20 $(@D)/logs/views_$*.log; exit 1)
	@grep -h "^views\|^clock: " $(@D)/logs/views_$*.log

MASK_LIBS := $(foreach corner,ss tt ff,$(MASK_VIEWS)/ttp_top_$(corner).lib)

mask: $(MASK_DESIGN) $(MASK_DESIGN_1250MHZ) $(MASK_TOP)/final.gds $(MASK_TOP)/final/routed.png $(MASK_TOP)/final/column.png
mask-views: $(MASK_LIBS)
.PHONY: mask mask-views

# Clock arrival at every hit input register before and after the ECO, at SS and FF
# The leakage ECO's views stand for the released top. A move of more than 0.5 ps fails.
MASK_CHECKS := $(MASK_BUILD)/checks
mask_released_views = TOP_NETLIST=$(TOP_ECO_VIEWS)/ttp_top.v TOP_SPEF=$(TOP_ECO_VIEWS)/ttp_top.spef
mask_views = TOP_NETLIST=$(MASK_VIEWS)/ttp_top.v TOP_SPEF=$(MASK_VIEWS)/ttp_top.spef
mask-arrivals: CHECK_FLOW = $(ECO_BUILD)
mask-arrivals: $(MASK_VIEWS)/ttp_top_func.sdc $(TOP_ECO_VIEWS)/ttp_top_func.sdc scripts/hit_arrivals.tcl \
		scripts/compare_arrivals.py
	@failed=0; \
	$(call timing_check,scripts/hit_arrivals.tcl,ttp_top,func,SS,$(MASK_CHECKS)/arrivals_before_SS,$(mask_released_views)) || failed=1; \
	$(call timing_check,scripts/hit_arrivals.tcl,ttp_top,func,SS,$(MASK_CHECKS)/arrivals_after_SS,$(mask_views)) || failed=1; \
	$(call timing_check,scripts/hit_arrivals.tcl,ttp_top,func,FF,$(MASK_CHECKS)/arrivals_before_FF,$(mask_released_views)) || failed=1; \
	$(call timing_check,scripts/hit_arrivals.tcl,ttp_top,func,FF,$(MASK_CHECKS)/arrivals_after_FF,$(mask_views)) || failed=1; \
	for corner in SS FF; do \
		$(PYTHON) scripts/compare_arrivals.py --corner $$corner $(MASK_CHECKS)/arrivals_before_$$corner/arrivals.tsv \
			$(MASK_CHECKS)/arrivals_after_$$corner/arrivals.tsv | tee $(MASK_CHECKS)/arrivals_$$corner.txt; \
		[ $${PIPESTATUS[0]} = 0 ] || failed=1; \
	done; \
	if [ $$failed = 0 ]; then echo "mask-arrivals: PASS"; else echo "mask-arrivals: FAIL"; exit 1; fi
.PHONY: mask-arrivals

# Slack of every endpoint before and after the ECO, flat with the tiles, at SS and FF
# Paths through the tiles' hit pins are listed, and an endpoint of the top that no changed net reaches must keep
# its slack within the record's tolerance, 2 % of the period.
MASK_TOLERANCE = $(shell echo "$(GRADE_PERIOD) * 0.02" | bc -l)
$(MASK_CHECKS)/final.dump: private MACRO_LEFS = $(TOP_ECO_LEFS)
$(MASK_CHECKS)/final.dump: private MACRO_LIBS = $(TOP_MACRO_LIBS)
$(MASK_CHECKS)/final.dump: $(MASK_TOP)/final/final.def eco/mask/dump.tcl
	@mkdir -p $(@D)
	@FLOW_DB=$(MASK_TOP)/final/final.odb DUMP_OUT=$@.new $(call layout,eco/mask/dump.tcl,$(@D),dump_final) \
		|| (tail -20 $(@D)/dump_final.log; exit 1)
	@mv $@.new $@

mask-compare: CHECK_FLOW = $(ECO_BUILD)
mask-compare: $(MASK_VIEWS)/ttp_top_func.sdc $(TOP_ECO_VIEWS)/ttp_top_func.sdc $(MASK_CHECKS)/final.dump \
		scripts/endpoint_slacks.tcl eco/mask/compare.py
	@failed=0; \
	for corner in SS FF; do \
		$(call timing_check,scripts/endpoint_slacks.tcl,ttp_top,func,$$corner,$(MASK_CHECKS)/slacks_before_$$corner,$(mask_released_views)) || failed=1; \
		$(call timing_check,scripts/endpoint_slacks.tcl,ttp_top,func,$$corner,$(MASK_CHECKS)/slacks_after_$$corner,$(mask_views)) || failed=1; \
		$(PYTHON) eco/mask/compare.py --corner $$corner --tolerance $(MASK_TOLERANCE) \
			--before $(MASK_CHECKS)/slacks_before_$$corner --after $(MASK_CHECKS)/slacks_after_$$corner \
			--dump $(MASK_CHECKS)/final.dump --released $(MASK_TOP)/netlist/released.txt \
			--changed $(MASK_TOP)/netlist/changed_nets.txt --out $(MASK_CHECKS)/compare_$$corner.txt || failed=1; \
	done; \
	if [ $$failed = 0 ]; then echo "mask-compare: PASS"; else echo "mask-compare: FAIL"; exit 1; fi
.PHONY: mask-compare

# Vt mix of the changed top and its leakage at TT against the released top's, each from the leakage session,
# and the bound of the sign-off configuration's leakage goal: the sign-off figure of the top that the ECO starts
# from (its leakage ECO's configuration, power check alone, record top-rebuild-1), rounded up to 0.1 uW, plus the
# added cells' own leakage at their worst state in the kit's TT Liberty
MASK_RELEASED_LEAKAGE_MW_1125mhz := 1.8361
MASK_RELEASED_LEAKAGE_MW_1250mhz := 1.8480
MASK_TT_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,SIMPLE AO OA INVBUF SEQ,\
	$(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*)))))
mask-vt: CHECK_FLOW = $(ECO_BUILD)
mask-vt: $(MASK_VIEWS)/ttp_top_func.sdc $(TOP_ECO_VIEWS)/ttp_top_func.sdc scripts/vt_mix.py scripts/leakage.tcl \
		scripts/added_leakage.py
	@failed=0; mkdir -p $(MASK_CHECKS); \
	$(PYTHON) scripts/added_leakage.py --released-def $(TOP_ECO)/final/final.def --def $(MASK_TOP)/final.def \
		--released-mw $(MASK_RELEASED_LEAKAGE_MW_$(GRADE)) --liberty $(MASK_TT_LIBS) \
		| tee $(MASK_CHECKS)/leakage_goal.txt; [ $${PIPESTATUS[0]} = 0 ] || failed=1; \
	$(PYTHON) scripts/vt_mix.py $(MASK_TOP)/final.def --level ttp_top --max-slvt $(SLVT_LIMIT) --min-rvt $(RVT_FLOOR) \
		| tee $(MASK_CHECKS)/mix.txt; [ $${PIPESTATUS[0]} = 0 ] || failed=1; \
	$(call timing_check,scripts/leakage.tcl,ttp_top,func,TT,$(MASK_CHECKS)/leakage_before,$(mask_released_views)) || failed=1; \
	$(call timing_check,scripts/leakage.tcl,ttp_top,func,TT,$(MASK_CHECKS)/leakage_after,$(mask_views)) || failed=1; \
	if [ $$failed = 0 ]; then echo "mask-vt: PASS"; else echo "mask-vt: FAIL"; exit 1; fi

# Equivalence of the changed top at its ports: the ECO's final netlist against the resynthesized patched top
# Sign-off's own proof of the same pair stops at its solver's effort limit on a perceptron product register
# at 1.125 GHz (signoff/pending); this check stands in for it at both grades. MASK_EQUIV_NETLIST and
# MASK_EQUIV_DIR let mask-faults run it on a spoiled netlist.
MASK_EQUIV_NETLIST ?= $(MASK_VIEWS)/ttp_top.v
MASK_EQUIV_DIR ?= $(MASK_CHECKS)/equiv
mask-equiv: $(MASK_VIEWS)/ttp_top_func.sdc
	@echo "mask-equiv: $(MASK_EQUIV_NETLIST) against $(MASK_BUILD)/synth/ttp_top.v"
	@$(call netlist_equivalence,$(MASK_BUILD)/synth/ttp_top.v,$(MASK_EQUIV_NETLIST),$(MASK_BUILD)/synth/files.f,$(TOP_MACRO_LIBS),$(MASK_EQUIV_DIR))
.PHONY: mask-equiv

# The project's own scripts and simulations on the changed top, with the tiles of the leakage ECO
# Flat timing, clocks, layout figures, Vt mix and scan inputs run as for the released levels, on a build folder
# that holds the changed top and the released tile. The simulations take the patched RTL and the ECO's chains.
mask-checks: $(MASK_LIBS) $(TILE_ECO_LIBS)
	@ln -sfn $(abspath $(ECO_BUILD)/ttp_tile) $(MASK_BUILD)/ttp_tile
	@failed=""; \
	$(MAKE) --no-print-directory signoff-scripts CHECK_FLOW=$(MASK_BUILD) CHECKS=$(MASK_CHECKS)/scripts || failed="$$failed scripts"; \
	$(MAKE) --no-print-directory mask-vt || failed="$$failed vt"; \
	$(MAKE) --no-print-directory mask-arrivals || failed="$$failed arrivals"; \
	$(MAKE) --no-print-directory mask-compare || failed="$$failed compare"; \
	$(MAKE) --no-print-directory mask-equiv || failed="$$failed equivalence"; \
	$(MAKE) --no-print-directory sim-checks SIM_DIR=$(MASK_BUILD)/sims SIM_SOURCES=$(MASK_SRC) \
		SIM_TILE_NETLIST=$(TILE_ECO_VIEWS)/ttp_tile.v SIM_TOP_NETLIST=$(MASK_VIEWS)/ttp_top.v \
		SIM_TOP_CHAINS=$(MASK_VIEWS)/scan_chains.txt || failed="$$failed simulations"; \
	if [ -n "$$failed" ]; then echo "mask-checks: grade $(GRADE) failed:$$failed"; exit 1; fi; \
	echo "mask-checks: grade $(GRADE), every script and simulation passed"
.PHONY: mask-vt mask-checks

# The ECO's own scripts on spoiled inputs
# The routing splice must stop on a routed net that lost a pin, a grown net without its routed branch and a
# listed net that still holds released wires; the leakage goal's bound must stop on a top that lost a released
# cell.
mask-faults:
	@failed=0; mkdir -p $(MASK_CHECKS)/faults; \
	$(PYTHON) eco/mask/wiring_faults.py --wiring eco/mask/wiring.py --out $(MASK_CHECKS)/faults/wiring || failed=1; \
	awk '/^COMPONENTS /{inside=1} inside && !done && /^ *- / && !/FILLER|TAPCELL/ {done=1; next} {print}' \
		$(MASK_TOP)/final.def > $(MASK_CHECKS)/faults/lost_cell.def; \
	if $(PYTHON) scripts/added_leakage.py --released-def $(TOP_ECO)/final/final.def \
			--def $(MASK_CHECKS)/faults/lost_cell.def --released-mw 1 --liberty $(MASK_TT_LIBS) \
			> $(MASK_CHECKS)/faults/lost_cell.log 2>&1; then \
		echo "mask-faults: a lost released cell was not caught"; failed=1; \
	elif grep -h "released cells are gone" $(MASK_CHECKS)/faults/lost_cell.log | sed "s/^/mask-faults: caught: /" | grep .; then :; \
	else echo "mask-faults: the leakage bound failed, but not on its check"; tail -3 $(MASK_CHECKS)/faults/lost_cell.log; failed=1; fi; \
	$(PYTHON) scripts/plant_fault.py verilog-tap $(MASK_VIEWS)/ttp_top.v $(MASK_CHECKS)/faults/equiv_net.v --net "1'b0" \
		|| failed=1; \
	if $(MAKE) --no-print-directory mask-equiv MASK_EQUIV_NETLIST=$(MASK_CHECKS)/faults/equiv_net.v \
			MASK_EQUIV_DIR=$(MASK_CHECKS)/faults/equiv > $(MASK_CHECKS)/faults/equiv.log 2>&1; then \
		echo "mask-faults: a spoiled netlist passed equivalence"; failed=1; \
	elif grep -h "^equivalence: " $(MASK_CHECKS)/faults/equiv.log | grep -v "^equivalence: EQUIVALENT" \
			| sed "s/^/mask-faults: caught: /" | grep .; then :; \
	else echo "mask-faults: equivalence failed on the spoiled netlist without a verdict"; \
		tail -3 $(MASK_CHECKS)/faults/equiv.log; failed=1; fi; \
	if [ $$failed = 0 ]; then echo "mask-faults: every fault caught"; else echo "mask-faults: FAIL"; exit 1; fi
.PHONY: mask-faults
