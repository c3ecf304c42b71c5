# Leakage ECO of the routed levels
# Needs BUILD, PYTHON, the stamp and gds_merge functions from the Makefile, tools/flow.mk, tools/top.mk and
# tools/checks.mk. The ECO reads each level's closed database under $(BUILD) and writes only under $(ECO_BUILD).

ECO_BUILD := $(GRADE_ROOT)/eco_flow
ECO_THREADS := 4
ECO_FAULTS := $(ECO_BUILD)/faults
$(ECO_BUILD)/% eco-faults: private LAYOUT_THREADS = $(ECO_THREADS)

# Tile ECO
TILE_CLOSED := $(BUILD)/ttp_tile
TILE_ECO := $(ECO_BUILD)/ttp_tile
TILE_ECO_VIEWS := $(TILE_ECO)/views
TILE_ECO_LAYOUT := flow/corners.tcl flow/checks.tcl flow/tile/settings.tcl $(ttp_tile_grade)
tile_eco_sdc := $(ttp_tile_sdc)
tile_eco_inputs = FLOW_TOP=ttp_tile ECO_LEVEL=tile FLOW_DB=$(TILE_CLOSED)/final/final.odb \
	FLOW_SPEF=$(TILE_CLOSED)/final/ttp_tile.spef FLOW_SDC=$(tile_eco_sdc) ECO_SHIFT_SDC=constraints/ttp_tile_shift.sdc

# The tile has no macros, and a top target that needs the tile's views must not pass its own on.
$(TILE_ECO)/%: MACRO_LEFS =
$(TILE_ECO)/%: MACRO_LIBS =

# Swap the tile's cells
$(TILE_ECO)/eco.sha: $(TILE_CLOSED)/final/final.def FORCE
	$(call stamp,$(TILE_CLOSED)/final/final.odb $(TILE_CLOSED)/final/ttp_tile.spef $(tile_eco_sdc) \
		constraints/ttp_tile_shift.sdc $(TILE_ECO_LAYOUT) eco/leakage.tcl eco/eco.mk tools/flow.mk)

$(TILE_ECO)/eco/eco.odb: $(TILE_ECO)/eco.sha
	@echo "eco: ttp_tile"
	@rm -rf $(@D) && mkdir -p $(@D)
	@$(tile_eco_inputs) $(call layout,eco/leakage.tcl,$(@D),eco) || (tail -20 $(@D)/eco.log; exit 1)
	@grep -h "^eco: [a-z0-9]" $(@D)/eco.log | grep -v "^eco: u_"

# Extract and time the tile by the flow's own final stage
# The swaps keep every cell's place and footprint, which the ECO checks, so the routed wires stand as they are.
$(TILE_ECO)/final/final.def: $(TILE_ECO)/eco/eco.odb flow/tile/final.tcl
	@echo "final: ttp_tile after the ECO"
	@rm -rf $(@D) && mkdir -p $(@D)
	@FLOW_TOP=ttp_tile FLOW_DB=$< FLOW_SDC=$(tile_eco_sdc) \
		$(call layout,flow/tile/final.tcl,$(@D),final) || (tail -20 $(@D)/final.log; exit 1)
	@grep -h "^final" $(@D)/final.log

$(TILE_ECO)/final.def: $(TILE_ECO)/final/final.def
	@cp $< $@

# Stream the tile and draw it
$(TILE_ECO)/final.gds: $(TILE_ECO)/final.def scripts/gds_merge.py
	@echo "gds: ttp_tile after the ECO"
	@$(gds_merge) --def $< --top ttp_tile --out $@.new > $(TILE_ECO)/final/gds_merge.log 2>&1 \
		|| (tail -20 $(TILE_ECO)/final/gds_merge.log; exit 1)
	@grep -h "^gds merge" $(TILE_ECO)/final/gds_merge.log
	@mv $@.new $@

$(TILE_ECO)/final/routed.png: $(TILE_ECO)/final.def flow/picture.tcl
	@echo "picture: ttp_tile after the ECO"
	@PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS= FLOW_DEF=$< FLOW_IMAGE=$@ FLOW_SMALL_IMAGE=$(@D)/routed_small.png \
		QT_QPA_PLATFORM=offscreen openroad -threads $(ECO_THREADS) -no_init -no_splash -gui -exit flow/picture.tcl \
		> $(@D)/picture.log 2>&1 || (tail -20 $(@D)/picture.log; exit 1)

# Write the tile's hand-off views
# The scan chains are those of the closed tile, since the ECO changes no connection. Each timing model is
# written in a session with its corner alone, as in the flow.
$(TILE_ECO_VIEWS)/ttp_tile_func.sdc: $(TILE_ECO)/final.gds flow/tile/abstract.tcl
	@echo "views: ttp_tile after the ECO"
	@rm -rf $(@D) && mkdir -p $(@D)/logs
	@cp $(TILE_ECO)/final.gds $(@D)/ttp_tile.gds
	@cp $(TILE_ECO)/final/ttp_tile.v $(TILE_ECO)/final/ttp_tile.spef $(TILE_CLOSED)/place/scan_chains.txt $(@D)/
	@FLOW_TOP=ttp_tile FLOW_DB=$(TILE_ECO)/final/final.odb \
		$(call layout,flow/tile/abstract.tcl,$(@D),logs/abstract) || (tail -20 $(@D)/logs/abstract.log; exit 1)
	@grep -h "^views:" $(@D)/logs/abstract.log
	@grep -v '^\s*set_driving_cell' constraints/ttp_tile_shift.sdc > $(@D)/ttp_tile_shift.sdc
	@grep -v '^\s*set_driving_cell' $(tile_eco_sdc) > $@.new
	@mv $@.new $@

$(TILE_ECO_VIEWS)/ttp_tile_%.lib: $(TILE_ECO_VIEWS)/ttp_tile_func.sdc flow/tile/views.tcl
	@echo "views: ttp_tile $* after the ECO"
	@FLOW_TOP=ttp_tile FLOW_CORNER=$(shell echo $* | tr a-z A-Z) FLOW_DB=$(TILE_ECO)/final/final.odb \
		FLOW_SDC=$< FLOW_SPEF=$(@D)/ttp_tile.spef \
		$(call layout,flow/tile/views.tcl,$(@D),logs/views_$*) || (tail -20 $(@D)/logs/views_$*.log; exit 1)
	@grep -h "^views" $(@D)/logs/views_$*.log

TILE_ECO_LIBS := $(foreach corner,ss tt ff,$(TILE_ECO_VIEWS)/ttp_tile_$(corner).lib)

# Top ECO
# The top is timed with the tile ECO's views, since those are the tiles it is handed off with.
TOP_CLOSED := $(TOP_DIR)
TOP_ECO := $(ECO_BUILD)/ttp_top
TOP_ECO_VIEWS := $(TOP_ECO)/views
TOP_ECO_LEFS = $(filter-out $(TILE_LEF),$(TOP_MACRO_LEFS)) $(TILE_ECO_VIEWS)/ttp_tile.lef
top_eco_sdc := $(TOP_SDC)
top_eco_corners = MACRO_LIBS_SLOW=$(TILE_ECO_VIEWS)/ttp_tile_ss.lib MACRO_LIBS_FAST=$(TILE_ECO_VIEWS)/ttp_tile_ff.lib
top_eco_inputs = FLOW_TOP=ttp_top ECO_LEVEL=top FLOW_DB=$(TOP_CLOSED)/final/final.odb \
	FLOW_SPEF=$(TOP_CLOSED)/final/ttp_top.spef FLOW_SDC=$(top_eco_sdc) ECO_SHIFT_SDC=constraints/ttp_top_shift.sdc

$(TOP_ECO)/eco/eco.odb $(TOP_ECO)/final/final.def: private MACRO_LEFS = $(TOP_ECO_LEFS)
$(TOP_ECO)/eco/eco.odb $(TOP_ECO)/final/final.def: private MACRO_LIBS = $(TOP_MACRO_LIBS)

# Swap the top's cells
$(TOP_ECO)/eco.sha: $(TOP_CLOSED)/final/final.def $(TILE_ECO_LIBS) FORCE
	$(call stamp,$(TOP_CLOSED)/final/final.odb $(TOP_CLOSED)/final/ttp_top.spef $(top_eco_sdc) \
		constraints/ttp_top_shift.sdc $(TILE_ECO_VIEWS)/ttp_tile.lef $(TILE_ECO_VIEWS)/ttp_tile_ss.lib \
		$(TILE_ECO_VIEWS)/ttp_tile_ff.lib $(TOP_CORNER_LAYOUT) eco/leakage.tcl eco/eco.mk tools/flow.mk tools/top.mk)

$(TOP_ECO)/eco/eco.odb: $(TOP_ECO)/eco.sha
	@echo "eco: ttp_top"
	@rm -rf $(@D) && mkdir -p $(@D)
	@$(top_eco_inputs) $(top_eco_corners) $(call layout,eco/leakage.tcl,$(@D),eco) || (tail -20 $(@D)/eco.log; exit 1)
	@grep -h "^eco: [a-z0-9]" $(@D)/eco.log | grep -v "^eco: u_"

# Extract and time the top by the flow's own final stage
$(TOP_ECO)/final/final.def: $(TOP_ECO)/eco/eco.odb $(TOP_CORNER_LAYOUT) flow/top/columns.tcl flow/top/final.tcl
	@echo "final: ttp_top after the ECO"
	@rm -rf $(@D) && mkdir -p $(@D)
	@FLOW_TOP=ttp_top FLOW_SDC=$(top_eco_sdc) $(top_eco_corners) FLOW_DB=$< \
		$(call layout,flow/top/final.tcl,$(@D),final) || (tail -20 $(@D)/final.log; exit 1)
	@$(call top_stage_lines,$(@D)/final.log)

$(TOP_ECO)/final.def: $(TOP_ECO)/final/final.def
	@cp $< $@

# Stream the top with the tile ECO's layout
# The kit has no layout for the fakeram memories, so they stay empty cells at their places.
$(TOP_ECO)/final.gds: $(TOP_ECO)/final.def $(TILE_ECO_VIEWS)/ttp_tile_func.sdc flow/top/gds_merge.py
	@echo "gds: ttp_top after the ECO"
	@$(TOP_PYTHON) flow/top/gds_merge.py --def $< --top ttp_top --out $@.new \
		--lyt $(PLATFORM_DIR)/KLayout/asap7.lyt $(foreach lef,$(TOP_KIT_LEFS) $(TOP_ECO_LEFS),--lef $(lef)) \
		$(foreach gds,$(TOP_KIT_GDS),--cells $(gds)) --block $(TILE_ECO_VIEWS)/ttp_tile.gds --allow-empty 'fakeram.*' \
		> $(TOP_ECO)/final/gds_merge.log 2>&1 || (tail -20 $(TOP_ECO)/final/gds_merge.log; exit 1)
	@grep -h "^gds merge" $(TOP_ECO)/final/gds_merge.log
	@mv $@.new $@

# Draw the routed top and band column 3
$(TOP_ECO)/final/routed.png: $(TOP_ECO)/final.def flow/top/picture.tcl
	@echo "picture: ttp_top after the ECO"
	@PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(TOP_ECO_LEFS)" FLOW_DEF=$< FLOW_IMAGE=$@ FLOW_ROUTED=1 \
		FLOW_SMALL_IMAGE=$(@D)/routed_small.png QT_QPA_PLATFORM=offscreen \
		openroad -threads $(ECO_THREADS) -no_init -no_splash -gui -exit flow/top/picture.tcl > $(@D)/picture.log 2>&1 \
		|| (tail -20 $(@D)/picture.log; exit 1)

$(TOP_ECO)/final/column.png: $(TOP_ECO)/final.def flow/top/picture_column.tcl
	@echo "picture: ttp_top column 3 after the ECO"
	@PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(TOP_ECO_LEFS)" FLOW_DEF=$< FLOW_IMAGE=$@ FLOW_COLUMN=3 \
		QT_QPA_PLATFORM=offscreen openroad -threads $(ECO_THREADS) -no_init -no_splash -gui -exit \
		flow/top/picture_column.tcl > $(@D)/picture_column.log 2>&1 || (tail -20 $(@D)/picture_column.log; exit 1)
	@grep -h "^picture:" $(@D)/picture_column.log

# Write the top's hand-off views
# As for the closed top, each timing model is written in a session with its corner alone and reads the tile
# model of that corner, here the tile ECO's. The scan chains are those of the closed top.
$(TOP_ECO_VIEWS)/ttp_top_func.sdc: private MACRO_LEFS = $(TOP_ECO_LEFS)
$(TOP_ECO_VIEWS)/ttp_top_func.sdc: private MACRO_LIBS =
$(TOP_ECO_VIEWS)/ttp_top_func.sdc: $(TOP_ECO)/final.gds flow/top/abstract.tcl
	@echo "views: ttp_top after the ECO"
	@rm -rf $(@D) && mkdir -p $(@D)/logs
	@cp $(TOP_ECO)/final.gds $(@D)/ttp_top.gds
	@cp $(TOP_ECO)/final/ttp_top.v $(TOP_ECO)/final/ttp_top.spef $(TOP_CLOSED)/place/scan_chains.txt $(@D)/
	@FLOW_TOP=ttp_top FLOW_DB=$(TOP_ECO)/final/final.odb \
		$(call layout,flow/top/abstract.tcl,$(@D),logs/abstract) || (tail -20 $(@D)/logs/abstract.log; exit 1)
	@grep -h "^views:" $(@D)/logs/abstract.log
	@grep -v '^\s*set_driving_cell' constraints/ttp_top_shift.sdc > $(@D)/ttp_top_shift.sdc
	@grep -v '^\s*set_driving_cell' $(top_eco_sdc) > $@.new
	@mv $@.new $@

$(TOP_ECO_VIEWS)/ttp_top_%.lib: private MACRO_LEFS = $(TOP_ECO_LEFS)
$(TOP_ECO_VIEWS)/ttp_top_%.lib: private MACRO_LIBS = $(TOP_MACRO_LIBS) $(TILE_ECO_VIEWS)/ttp_tile_$*.lib
$(TOP_ECO_VIEWS)/ttp_top_%.lib: $(TOP_ECO_VIEWS)/ttp_top_func.sdc $(TILE_ECO_VIEWS)/ttp_tile_%.lib flow/top/views.tcl
	@echo "views: ttp_top $* after the ECO"
	@FLOW_TOP=ttp_top FLOW_CORNER=$(shell echo $* | tr a-z A-Z) FLOW_DB=$(TOP_ECO)/final/final.odb \
		FLOW_SDC=$< FLOW_SPEF=$(@D)/ttp_top.spef \
		$(call layout,flow/top/views.tcl,$(@D),logs/views_$*) || (tail -20 $(@D)/logs/views_$*.log; exit 1)
	@grep -h "^views\|^clock: " $(@D)/logs/views_$*.log

TOP_ECO_LIBS := $(foreach corner,ss tt ff,$(TOP_ECO_VIEWS)/ttp_top_$(corner).lib)

# Vt and leakage report of a level: level, closed folder, ECO folder, then the level's leakage inputs before and
# after the ECO, then further report arguments
# The mix of the ECO's layout is judged against the specification's shares, and the leakage at TT comes from
# the project's leakage session on the closed level's views and on the ECO's. The report is written only when
# every part passed.
define vt_leakage_report
rm -rf $(3)/checks && mkdir -p $(3)/checks; \
echo "vt report: $(1)"; \
failed=0; \
$(PYTHON) scripts/vt_mix.py $(3)/final.def --level $(1) --max-slvt $(SLVT_LIMIT) --min-rvt $(RVT_FLOOR) \
	> $(3)/checks/mix.txt 2>&1 || failed=1; \
cat $(3)/checks/mix.txt; \
$(call timing_check,scripts/leakage.tcl,$(1),func,TT,$(3)/checks/leakage_before,$(4)) || failed=1; \
$(call timing_check,scripts/leakage.tcl,$(1),func,TT,$(3)/checks/leakage_after,$(5)) || failed=1; \
$(PYTHON) scripts/vt_report.py --level $(1) --before-def $(2)/final.def --after-def $(3)/final.def \
	$(foreach lef,$(CHECK_LEFS),--lef $(lef)) --before-leakage $(3)/checks/leakage_before/session.log \
	--after-leakage $(3)/checks/leakage_after/session.log --eco-log $(3)/eco/eco.log \
	--max-slvt $(SLVT_LIMIT) --min-rvt $(RVT_FLOOR) $(6) --out $(3)/checks/$(1)_vt_leakage.txt || failed=1; \
if [ $$failed = 0 ]; then cp $(3)/checks/$(1)_vt_leakage.txt $@; echo "vt report: $(1) PASS"; \
else echo "vt report: $(1) FAIL"; exit 1; fi
endef

$(TILE_ECO_VIEWS)/ttp_tile_vt_leakage.txt: $(TILE_ECO_VIEWS)/ttp_tile_func.sdc $(TILE_CLOSED)/views/ttp_tile_func.sdc \
		scripts/vt_report.py scripts/vt_mix.py scripts/leakage.tcl
	@$(call vt_leakage_report,ttp_tile,$(TILE_CLOSED),$(TILE_ECO),\
		TILE_NETLIST=$(TILE_CLOSED)/views/ttp_tile.v TILE_SPEF=$(TILE_CLOSED)/views/ttp_tile.spef,\
		TILE_NETLIST=$(TILE_ECO_VIEWS)/ttp_tile.v TILE_SPEF=$(TILE_ECO_VIEWS)/ttp_tile.spef,)

# The top's report adds the eight tiles from the tile's report, for the partition's total.
$(TOP_ECO_VIEWS)/ttp_top_vt_leakage.txt: $(TOP_ECO_VIEWS)/ttp_top_func.sdc $(TOP_CLOSED)/views/ttp_top_func.sdc \
		$(TILE_ECO_VIEWS)/ttp_tile_vt_leakage.txt scripts/vt_report.py scripts/vt_mix.py scripts/leakage.tcl
	@$(call vt_leakage_report,ttp_top,$(TOP_CLOSED),$(TOP_ECO),\
		TILE_NETLIST=$(TILE_CLOSED)/views/ttp_tile.v TILE_SPEF=$(TILE_CLOSED)/views/ttp_tile.spef \
		TOP_NETLIST=$(TOP_CLOSED)/views/ttp_top.v TOP_SPEF=$(TOP_CLOSED)/views/ttp_top.spef,\
		TILE_NETLIST=$(TILE_ECO_VIEWS)/ttp_tile.v TILE_SPEF=$(TILE_ECO_VIEWS)/ttp_tile.spef \
		TOP_NETLIST=$(TOP_ECO_VIEWS)/ttp_top.v TOP_SPEF=$(TOP_ECO_VIEWS)/ttp_top.spef,\
		--block ttp_tile 8 $(TILE_ECO)/checks/leakage_before/session.log $(TILE_ECO)/checks/leakage_after/session.log)

# The project's sign-off scripts on the ECO's views
# Flat timing, clocks, layout figures, Vt mix and scan inputs run as for the closed levels, on the views under
# $(ECO_BUILD), and write under $(ECO_BUILD)/checks.
eco-checks: eco-views
	@$(MAKE) --no-print-directory signoff-scripts CHECK_FLOW=$(ECO_BUILD) CHECKS=$(ECO_BUILD)/checks

# ECO and report on spoiled inputs
# A kept cell that changes its master and a cell that moves must each stop the tile's ECO on its own check, and
# a level whose RVT cells are all made SLVT must fail the report's mix.
eco-faults: $(TILE_ECO)/eco.sha $(TILE_ECO_VIEWS)/ttp_tile_vt_leakage.txt $(TOP_ECO_VIEWS)/ttp_top_vt_leakage.txt
	@failed=0; for fault in kept moved; do \
		dir=$(ECO_FAULTS)/ttp_tile_$$fault; rm -rf $$dir && mkdir -p $$dir; \
		case $$fault in kept) expect="is kept, but changed";; moved) expect="moved or changed its footprint";; esac; \
		echo "eco-faults: ttp_tile ECO with a $$fault cell"; \
		if $(tile_eco_inputs) ECO_FAULT=$$fault ECO_SCRIPT=eco/leakage.tcl $(call layout,eco/faults.tcl,$$dir,eco); then \
			echo "eco-faults: $$fault was not caught"; failed=1; \
		elif grep -h "$$expect" $$dir/eco.log | head -1 | sed "s/^/$$fault: /" | grep .; then :; \
		else echo "eco-faults: $$fault stopped the ECO, but not on its check"; tail -3 $$dir/eco.log; failed=1; fi; \
	done; \
	for level in ttp_tile ttp_top; do \
		dir=$(ECO_FAULTS)/$${level}_mix; rm -rf $$dir && mkdir -p $$dir; \
		echo "eco-faults: $$level report with every RVT cell made SLVT"; \
		$(PYTHON) scripts/plant_fault.py def-masters $(ECO_BUILD)/$$level/final.def $$dir/final.def \
			--old _ASAP7_75t_R --new _ASAP7_75t_SL || failed=1; \
		if $(PYTHON) scripts/vt_report.py --level $$level --before-def $(BUILD)/$$level/final.def \
			--after-def $$dir/final.def $(foreach lef,$(CHECK_LEFS),--lef $(lef)) \
			--before-leakage $(ECO_BUILD)/$$level/checks/leakage_before/session.log \
			--after-leakage $(ECO_BUILD)/$$level/checks/leakage_after/session.log \
			--eco-log $(ECO_BUILD)/$$level/eco/eco.log --max-slvt $(SLVT_LIMIT) --min-rvt $(RVT_FLOOR) \
			--out $$dir/report.txt > $$dir/run.log 2>&1; then \
			echo "eco-faults: the $$level mix was not caught"; failed=1; \
		elif grep -h "^FAIL vt mix" $$dir/run.log | sed "s/^/$$level mix: /" | grep .; then :; \
		else echo "eco-faults: the $$level report failed, but not on its mix"; tail -3 $$dir/run.log; failed=1; fi; \
	done; \
	if [ $$failed = 0 ]; then echo "eco-faults: every fault caught"; else echo "eco-faults: FAIL"; exit 1; fi

# Sign-off of both levels after the ECO, the tile first, since the top reads the tile's run
eco-signoff: eco eco-views
	@failed=""; \
	signoff run signoff/ttp_tile$(GRADE_TAG)_leak.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || failed="$$failed ttp_tile$(GRADE_TAG)_leak"; \
	signoff run signoff/ttp_top$(GRADE_TAG)_leak.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) || failed="$$failed ttp_top$(GRADE_TAG)_leak"; \
	if [ -n "$$failed" ]; then echo "eco-signoff: failed:$$failed"; exit 1; fi; echo "eco-signoff: both levels passed"

# ECO timing against sign-off's extraction, endpoint by endpoint
# Each level's ECO database is timed with the flow's wires, as the ECO reads them, and with the wires that the
# grade's sign-off run of that database extracted. The target reads the built ECO and the sign-off runs and
# builds neither, so it can be pointed at another build with ECO_BUILD, ECO_CORRELATION_SIGNOFF and
# ECO_CORRELATION.
ECO_CORRELATION ?= $(ECO_BUILD)/correlation
ECO_CORRELATION_SIGNOFF ?= build/signoff
eco_correlation_run = $(ECO_CORRELATION_SIGNOFF)/$(1)$(GRADE_TAG)_leak
eco_correlation_spefs = CORRELATION_SLOW_SPEF=$(call eco_correlation_run,$(1))/parasitics/SS.spef \
	CORRELATION_FAST_SPEF=$(call eco_correlation_run,$(1))/parasitics/FF.spef

eco-correlation-ttp_tile eco-correlation-ttp_top: private LAYOUT_THREADS = $(ECO_THREADS)
eco-correlation-ttp_tile: private MACRO_LEFS =
eco-correlation-ttp_tile: private MACRO_LIBS =
eco-correlation-ttp_top: private MACRO_LEFS = $(TOP_ECO_LEFS)
eco-correlation-ttp_top: private MACRO_LIBS = $(TOP_MACRO_LIBS)

eco-correlation-ttp_tile:
	@echo "eco-correlation: ttp_tile"
	@rm -rf $(ECO_CORRELATION)/ttp_tile && mkdir -p $(ECO_CORRELATION)/ttp_tile
	@FLOW_TOP=ttp_tile FLOW_DB=$(TILE_ECO)/final/final.odb FLOW_SPEF=$(TILE_ECO)/final/ttp_tile.spef \
		FLOW_SDC=$(tile_eco_sdc) $(call eco_correlation_spefs,ttp_tile) \
		$(call layout,scripts/eco_correlation.tcl,$(ECO_CORRELATION)/ttp_tile,correlation) \
		|| (tail -20 $(ECO_CORRELATION)/ttp_tile/correlation.log; exit 1)
	@grep -h "^correlation" $(ECO_CORRELATION)/ttp_tile/correlation.log

eco-correlation-ttp_top:
	@echo "eco-correlation: ttp_top"
	@rm -rf $(ECO_CORRELATION)/ttp_top && mkdir -p $(ECO_CORRELATION)/ttp_top
	@FLOW_TOP=ttp_top FLOW_DB=$(TOP_ECO)/final/final.odb FLOW_SPEF=$(TOP_ECO)/final/ttp_top.spef \
		FLOW_SDC=$(top_eco_sdc) $(call eco_correlation_spefs,ttp_top) $(top_eco_corners) \
		$(call layout,scripts/eco_correlation.tcl,$(ECO_CORRELATION)/ttp_top,correlation) \
		|| (tail -20 $(ECO_CORRELATION)/ttp_top/correlation.log; exit 1)
	@grep -h "^correlation" $(ECO_CORRELATION)/ttp_top/correlation.log

eco-correlation: eco-correlation-ttp_tile eco-correlation-ttp_top scripts/eco_correlation.py
	@$(PYTHON) scripts/eco_correlation.py \
		--level ttp_tile $(ECO_CORRELATION)/ttp_tile/ttp_tile.tsv $(call eco_correlation_run,ttp_tile) \
		--level ttp_top $(ECO_CORRELATION)/ttp_top/ttp_top.tsv $(call eco_correlation_run,ttp_top) \
		| tee $(ECO_CORRELATION)/summary.txt; exit $${PIPESTATUS[0]}

eco-tile: $(TILE_ECO)/final.gds $(TILE_ECO)/final/routed.png $(TILE_ECO_LIBS)
eco-top: $(TOP_ECO)/final.gds $(TOP_ECO)/final/routed.png $(TOP_ECO)/final/column.png $(TOP_ECO_LIBS)
eco: eco-tile eco-top
eco-views: $(TILE_ECO_LIBS) $(TOP_ECO_LIBS) $(TILE_ECO_VIEWS)/ttp_tile_vt_leakage.txt $(TOP_ECO_VIEWS)/ttp_top_vt_leakage.txt
.PHONY: eco-tile eco-top eco eco-views eco-checks eco-faults eco-signoff eco-correlation eco-correlation-ttp_tile \
	eco-correlation-ttp_top
