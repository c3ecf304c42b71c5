# Sign-off scripts of the project's own
# Needs BUILD, PYTHON and tools/flow.mk from the Makefile. Every target reads the routed views of both levels
# and writes only under the grade's checks folder. CHECK_FLOW points them at another build folder of the same layout.

CHECKS := $(GRADE_ROOT)/checks
CHECK_FLOW ?= $(BUILD)
CHECK_THREADS := 2
CHECK_TIMEOUT ?= 1800
CHECK_TILE = $(CHECK_FLOW)/ttp_tile
CHECK_TOP = $(CHECK_FLOW)/ttp_top
CHECK_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
CHECK_LEFS = $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef) $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	$(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(CHECK_TILE)/views/ttp_tile.lef
CHECK_TILE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef)
CHECK_TOP_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CHECK_LEFS)

# Layout limits and their tolerances
# The specification sizes the tile's core for 58% routed utilization and states no tolerance. Two points either
# way (3.4% of the cell area) leave room for the buffers that later repair adds once the outline is frozen.
# The die height is set to half the width, so only the rounding to one database unit may part them.
TILE_UTILIZATION := 58.0
TILE_UTILIZATION_TOLERANCE := 2.0
CHANNEL_LIMIT := 12.0
DIE_ASPECT := 2.0
DIE_ASPECT_TOLERANCE := 0.001
SLVT_LIMIT := 25
RVT_FLOOR := 35

# Timer session of a check: script, level, mode, corner, output folder, then extra variable settings
# The session's lines go to its log and its verdicts to the terminal as they come. A session passes only when it
# exits 0 and prints its own count with no failure, so a crash, a time-out or a missing summary fails.
define timing_check
mkdir -p $(5); \
( PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow FLOW_UNMATCHED='$(SDC_UNMATCHED)' MACRO_LIBS="$(CHECK_MACRO_LIBS)" \
	TILE_NETLIST=$(CHECK_TILE)/views/ttp_tile.v TILE_SPEF=$(CHECK_TILE)/views/ttp_tile.spef \
	TOP_NETLIST=$(CHECK_TOP)/views/ttp_top.v TOP_SPEF=$(CHECK_TOP)/views/ttp_top.spef \
	CHECK_LEVEL=$(2) CHECK_MODE=$(3) CHECK_CORNER=$(4) CHECK_SDC=constraints/$(2)$$([ $(3) = func ] && echo '$(GRADE_TAG)')_$(3).sdc CHECK_OUT=$(5) \
	$(6) \
	timeout $(CHECK_TIMEOUT) laypnr -threads $(CHECK_THREADS) -no_init -no_splash -exit $(1) 2>&1; \
	echo "session status $$?" ) | tee $(5)/session.log | grep --line-buffered -E '^(PASS |FAIL |FIGURE |views: |flat timing: |clocks: |leakage: )'; \
status=$$(sed -n 's/^session status //p' $(5)/session.log); \
if [ "$$status" = 124 ]; then echo "FAIL $(1) $(2) $(3) $(4): timed out after $(CHECK_TIMEOUT) s"; false; \
elif [ "$$status" != 0 ] || ! grep -qE ': [1-9][0-9]* passed, 0 failed$$' $(5)/session.log; then \
	echo "FAIL $(1) $(2) $(3) $(4): session ended with status $$status"; grep -h -m3 '^Error' $(5)/session.log; false; fi
endef

# Wires of one routed level as sign-off extracts them: level, DEF, SPEF, LEFs
# The layout tool's own extraction splits coupling and ground capacitance otherwise. On the same layout it read the
# top's clock about 6 ps early and its worst setup and port hold 4 to 5 ps under sign-off. The open timer therefore
# extracts here as sign-off does, from the DEF with the kit's via resistances, into one file for every corner.
define extract_wires
mkdir -p $(dir $(3)); \
( PLATFORM_DIR=$(PLATFORM_DIR) WIRES_LEVEL=$(1) WIRES_DEF=$(2) WIRES_SPEF=$(3) WIRES_LEFS="$(4)" \
	timeout $(CHECK_TIMEOUT) openroad -threads $(CHECK_THREADS) -no_init -no_splash -exit scripts/extract_wires.tcl 2>&1; \
	echo "session status $$?" ) > $(basename $(3)).log; \
grep -h '^PASS \|^FAIL \|^wires: ' $(basename $(3)).log; \
if ! grep -q '^session status 0$$' $(basename $(3)).log || ! grep -q '^PASS wires $(1):' $(basename $(3)).log; then \
	grep -q '^FAIL ' $(basename $(3)).log || echo "FAIL wires $(1): extraction ended with $$(sed -n 's/^session status //p' $(basename $(3)).log)" \
		| tee -a $(basename $(3)).log; \
	false; fi
endef

# Flat timing of the top with the tiles' netlists and parasitics
define check_flat
rm -rf $(CHECKS)/flat; mkdir -p $(CHECKS)/flat; \
echo "checks-flat: top and tile views from $(CHECK_FLOW)"; \
failed=0; \
$(call extract_wires,ttp_tile,$(CHECK_TILE)/final.def,$(CHECKS)/flat/wires/ttp_tile.spef,$(CHECK_TILE_LEFS)) || failed=1; \
$(call extract_wires,ttp_top,$(CHECK_TOP)/final.def,$(CHECKS)/flat/wires/ttp_top.spef,$(CHECK_TOP_LEFS)) || failed=1; \
if [ $$failed = 0 ]; then for mode in func shift; do for corner in SS FF; do \
	echo "checks-flat: $$mode at $$corner"; \
	$(call timing_check,scripts/flat_timing.tcl,ttp_top,$${mode},$${corner},$(CHECKS)/flat/$${mode}_$${corner},\
		TILE_SPEF=$(CHECKS)/flat/wires/ttp_tile.spef TOP_SPEF=$(CHECKS)/flat/wires/ttp_top.spef) || failed=1; \
done; done; fi; \
grep -h '^PASS\|^FAIL' $(CHECKS)/flat/wires/*.log $$(ls $(CHECKS)/flat/*/session.log 2>/dev/null) > $(CHECKS)/flat/verdicts.txt; \
if [ $$failed = 0 ]; then echo "checks-flat: PASS"; else echo "checks-flat: FAIL"; false; fi
endef

# Clock tree figures of the tile alone and of the flat top, at every corner and mode
define check_clocks
rm -rf $(CHECKS)/clocks; mkdir -p $(CHECKS)/clocks; \
echo "checks-clocks: views from $(CHECK_FLOW)"; \
failed=0; for level in ttp_tile ttp_top; do for mode in func shift; do for corner in SS TT FF; do \
	echo "checks-clocks: $$level $$mode at $$corner"; \
	$(call timing_check,scripts/clock_report.tcl,$${level},$${mode},$${corner},$(CHECKS)/clocks/$${level}/$${mode}_$${corner}) \
		|| failed=1; \
done; done; done; \
grep -h '^PASS\|^FAIL' $(CHECKS)/clocks/*/*/session.log > $(CHECKS)/clocks/verdicts.txt; \
if [ $$failed = 0 ]; then echo "checks-clocks: PASS"; else echo "checks-clocks: FAIL"; false; fi
endef

# Tile utilization, channels and die aspect from the routed DEFs: tile DEF, top DEF
layout_figures = $(PYTHON) scripts/layout_figures.py --tile-def $(1) --top-def $(2) $(foreach lef,$(CHECK_LEFS),--lef $(lef)) \
	--utilization $(TILE_UTILIZATION) --utilization-tolerance $(TILE_UTILIZATION_TOLERANCE) \
	--channel-limit $(CHANNEL_LIMIT) --aspect $(DIE_ASPECT) --aspect-tolerance $(DIE_ASPECT_TOLERANCE)

define check_layout
rm -rf $(CHECKS)/layout; mkdir -p $(CHECKS)/layout; \
echo "checks-layout: routed DEFs from $(CHECK_FLOW)"; \
$(call layout_figures,$(CHECK_TILE)/final.def,$(CHECK_TOP)/final.def) > $(CHECKS)/layout/figures.log 2>&1; status=$$?; \
cat $(CHECKS)/layout/figures.log; grep -h '^PASS\|^FAIL' $(CHECKS)/layout/figures.log > $(CHECKS)/layout/verdicts.txt; \
if [ $$status = 0 ]; then echo "checks-layout: PASS"; else echo "checks-layout: FAIL"; false; fi
endef

# Vt mix of each routed level and its leakage at TT
# The leakage is the starting figure of the leakage ECO and has no limit of its own.
define check_vt
rm -rf $(CHECKS)/vt; mkdir -p $(CHECKS)/vt; \
echo "checks-vt: routed DEFs and views from $(CHECK_FLOW)"; \
failed=0; for level in ttp_tile ttp_top; do \
	echo "checks-vt: $$level"; \
	$(PYTHON) scripts/vt_mix.py $(CHECK_FLOW)/$$level/final.def --level $$level --max-slvt $(SLVT_LIMIT) \
		--min-rvt $(RVT_FLOOR) > $(CHECKS)/vt/mix_$$level.txt 2>&1; status=$$?; \
	cat $(CHECKS)/vt/mix_$$level.txt; \
	if [ $$status = 0 ]; then echo "PASS vt mix $$level: SLVT at most $(SLVT_LIMIT) %, RVT at least $(RVT_FLOOR) %"; \
	else echo "FAIL vt mix $$level: the mix is off or could not be read (status $$status)"; failed=1; fi; \
	$(call timing_check,scripts/leakage.tcl,$${level},func,TT,$(CHECKS)/vt/leakage_$${level}) || failed=1; \
done; \
grep -h '^PASS\|^FAIL\|^FIGURE' $(CHECKS)/vt/mix_*.txt $(CHECKS)/vt/leakage_*/session.log > $(CHECKS)/vt/verdicts.txt; \
if [ $$failed = 0 ]; then echo "checks-vt: PASS"; else echo "checks-vt: FAIL"; false; fi
endef

# Scan enable tree of the flat top by the grade's relation: setup at SS, hold at FF
define check_scan_enable
rm -rf $(CHECKS)/scan_enable; mkdir -p $(CHECKS)/scan_enable; \
echo "checks-scan-enable: views from $(CHECK_FLOW)"; \
failed=0; for corner in SS FF; do \
	echo "checks-scan-enable: ttp_top at $$corner"; \
	$(call timing_check,scripts/scan_enable_timing.tcl,ttp_top,func,$${corner},$(CHECKS)/scan_enable/$${corner},\
		CHECK_GRADE=$(GRADE) CHECK_RELATION=constraints/ttp_top_$(GRADE)_scan_en.sdc) || failed=1; \
done; \
grep -h '^PASS\|^FAIL' $(CHECKS)/scan_enable/*/session.log > $(CHECKS)/scan_enable/verdicts.txt; \
if [ $$failed = 0 ]; then echo "checks-scan-enable: PASS"; else echo "checks-scan-enable: FAIL"; false; fi
endef

# Scan inputs in functional mode, on the routed netlists of the tile and of the flat top
# The top's functional constraints cut the paths from its scan inputs, and this check is their proof.
define check_scan_inputs
rm -rf $(CHECKS)/scan_inputs; mkdir -p $(CHECKS)/scan_inputs; \
echo "checks-scan-inputs: views from $(CHECK_FLOW)"; \
failed=0; for level in ttp_tile ttp_top; do \
	echo "checks-scan-inputs: $$level"; \
	$(call timing_check,scripts/scan_inputs.tcl,$${level},func,SS,$(CHECKS)/scan_inputs/$${level}) || failed=1; \
done; \
grep -h '^PASS\|^FAIL' $(CHECKS)/scan_inputs/*/session.log > $(CHECKS)/scan_inputs/verdicts.txt; \
if [ $$failed = 0 ]; then echo "checks-scan-inputs: PASS"; else echo "checks-scan-inputs: FAIL"; false; fi
endef

checks-flat:
	@$(check_flat)
checks-scan-inputs:
	@$(check_scan_inputs)
checks-clocks:
	@$(check_clocks)
checks-layout:
	@$(check_layout)
checks-vt:
	@$(check_vt)
checks-scan-enable:
	@$(check_scan_enable)

# Every script, each run to the end
signoff-scripts:
	@failed=""; \
	( $(check_flat) ) || failed="$$failed checks-flat"; \
	( $(check_clocks) ) || failed="$$failed checks-clocks"; \
	( $(check_layout) ) || failed="$$failed checks-layout"; \
	( $(check_vt) ) || failed="$$failed checks-vt"; \
	( $(check_scan_inputs) ) || failed="$$failed checks-scan-inputs"; \
	( $(check_scan_enable) ) || failed="$$failed checks-scan-enable"; \
	cat $(CHECKS)/flat/verdicts.txt $(CHECKS)/clocks/verdicts.txt $(CHECKS)/layout/verdicts.txt $(CHECKS)/vt/verdicts.txt \
		$(CHECKS)/scan_inputs/verdicts.txt $(CHECKS)/scan_enable/verdicts.txt > $(CHECKS)/verdicts.txt; \
	echo "signoff-scripts: $$(grep -c '^PASS' $(CHECKS)/verdicts.txt) items passed, $$(grep -c '^FAIL' $(CHECKS)/verdicts.txt) failed"; \
	if [ -n "$$failed" ]; then echo "signoff-scripts: FAIL in$$failed"; exit 1; fi; echo "signoff-scripts: PASS"

.PHONY: checks-flat checks-clocks checks-layout checks-vt checks-scan-inputs checks-scan-enable signoff-scripts

# Sign-off scripts on spoiled inputs
# Each fault is planted in a copy under the checks folder's faults and must make its script fail on the item named.
# The flat timing runs at a 500 ps period and once without the tile's parasitics, its extraction without the
# tile's DEF, the clock script with one leaf clock net of the tile twenty times as heavy, the layout script with a
# tile moved 3 um into its channel, the Vt mix with every RVT cell of the tile made SLVT, the leakage without the
# tile's netlist, and the scan input check with a tile scan input tapped onto a scan flop's D pin.
FAULTS := $(CHECKS)/faults

# Expect a spoiled run to fail on its own item: name, pattern of the expected line, log, then the command
define expect_fault
echo "signoff-scripts-faults: $(1)"; \
if ( $(4) ) > $(3) 2>&1; then echo "signoff-scripts-faults: $(1) was not caught"; false; \
elif ! grep -E '$(2)' $(3) | head -3 | sed 's/^/$(1): /' | grep .; then \
	echo "signoff-scripts-faults: $(1) failed, but not on its item"; tail -5 $(3); false; fi
endef

signoff-scripts-faults:
	@rm -rf $(FAULTS) && mkdir -p $(FAULTS)/flat_period $(FAULTS)/flat_parasitics $(FAULTS)/flat_wires $(FAULTS)/clocks \
		$(FAULTS)/layout $(FAULTS)/vt $(FAULTS)/leakage $(FAULTS)/scan_inputs $(FAULTS)/scan_enable
	@failed=0; \
	sed 's/-period $(GRADE_PERIOD) /-period 500 /' $(TOP_SDC) > $(FAULTS)/flat_period/ttp_top_func.sdc; \
	$(call expect_fault,flat timing period,^FAIL setup func SS,$(FAULTS)/flat_period/run.log,\
		$(call timing_check,scripts/flat_timing.tcl,ttp_top,func,SS,$(FAULTS)/flat_period,\
			CHECK_SDC=$(FAULTS)/flat_period/ttp_top_func.sdc)) || failed=1; \
	$(call expect_fault,flat timing parasitics,^FAIL inputs: .*ttp_tile.spef is missing,$(FAULTS)/flat_parasitics/run.log,\
		$(call timing_check,scripts/flat_timing.tcl,ttp_top,func,SS,$(FAULTS)/flat_parasitics,\
			TILE_SPEF=$(FAULTS)/flat_parasitics/ttp_tile.spef)) || failed=1; \
	$(call expect_fault,flat timing wires,^FAIL wires ttp_tile: .*final.def is missing,$(FAULTS)/flat_wires/run.log,\
		$(call extract_wires,ttp_tile,$(FAULTS)/flat_wires/final.def,$(FAULTS)/flat_wires/ttp_tile.spef,$(CHECK_TILE_LEFS))) \
		|| failed=1; \
	$(PYTHON) scripts/plant_fault.py spef-scale $(CHECK_TILE)/views/ttp_tile.spef $(FAULTS)/clocks/ttp_tile.spef \
		--net 'clknet_leaf_\S+' --factor 20 || failed=1; \
	$(call expect_fault,clock tree,^FAIL (skew|clock slew|insertion),$(FAULTS)/clocks/run.log,\
		$(call timing_check,scripts/clock_report.tcl,ttp_tile,func,TT,$(FAULTS)/clocks,\
			TILE_SPEF=$(FAULTS)/clocks/ttp_tile.spef)) || failed=1; \
	$(PYTHON) scripts/plant_fault.py def-shift $(CHECK_TOP)/final.def $(FAULTS)/layout/final.def \
		--component u_tile1 --dx 3 || failed=1; \
	$(call expect_fault,layout channel,^FAIL channel u_tile0 to u_tile1,$(FAULTS)/layout/run.log,\
		$(call layout_figures,$(CHECK_TILE)/final.def,$(FAULTS)/layout/final.def)) || failed=1; \
	$(PYTHON) scripts/plant_fault.py def-masters $(CHECK_TILE)/final.def $(FAULTS)/vt/final.def \
		--old _ASAP7_75t_R --new _ASAP7_75t_SL || failed=1; \
	$(call expect_fault,vt mix,^FAIL vt mix: ttp_tile: SLVT,$(FAULTS)/vt/run.log,\
		$(PYTHON) scripts/vt_mix.py $(FAULTS)/vt/final.def --level ttp_tile --max-slvt $(SLVT_LIMIT) \
			--min-rvt $(RVT_FLOOR)) || failed=1; \
	$(call expect_fault,leakage,^FAIL inputs: .*ttp_tile.v is missing,$(FAULTS)/leakage/run.log,\
		$(call timing_check,scripts/leakage.tcl,ttp_tile,func,TT,$(FAULTS)/leakage,\
			TILE_NETLIST=$(FAULTS)/leakage/ttp_tile.v)) || failed=1; \
	$(PYTHON) scripts/plant_fault.py verilog-tap $(CHECK_TILE)/views/ttp_tile.v $(FAULTS)/scan_inputs/ttp_tile.v \
		--net 'scan_in[0]' || failed=1; \
	$(call expect_fault,scan inputs,^FAIL scan inputs reach only SI pins ttp_tile: .*/D .SDFH,$(FAULTS)/scan_inputs/run.log,\
		$(call timing_check,scripts/scan_inputs.tcl,ttp_tile,func,SS,$(FAULTS)/scan_inputs,\
			TILE_NETLIST=$(FAULTS)/scan_inputs/ttp_tile.v)) || failed=1; \
	sed 's/-setup -start [0-9]*/-setup -start 1/; s/-hold -start [0-9]*/-hold -start 0/' constraints/ttp_top_$(GRADE)_scan_en.sdc \
		> $(FAULTS)/scan_enable/ttp_top_scan_en.sdc; \
	$(call expect_fault,scan enable,^FAIL scan_en setup SS,$(FAULTS)/scan_enable/run.log,\
		$(call timing_check,scripts/scan_enable_timing.tcl,ttp_top,func,SS,$(FAULTS)/scan_enable,\
			CHECK_GRADE=$(GRADE) CHECK_RELATION=$(FAULTS)/scan_enable/ttp_top_scan_en.sdc)) || failed=1; \
	if [ $$failed = 0 ]; then echo "signoff-scripts-faults: every fault caught"; \
	else echo "signoff-scripts-faults: FAIL"; exit 1; fi

.PHONY: signoff-scripts-faults
