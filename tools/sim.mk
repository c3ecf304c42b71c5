# Simulation checks for the Makefile
# Needs bash as SHELL and PYTHON from the Makefile.

SIM_DIR := $(GRADE_ROOT)/sims
SIM_THREADS ?= 2
SIM_SEED ?= 1
SIM_TIMEOUT ?= 1800
SIM_KIT ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELLS := $(SIM_DIR)/cells/asap7_cells.v
SIM_MACROS := rtl/models/fakeram_256x64.v rtl/models/fakeram7_128x64.v

# Netlists and chain records
# The checks take the routed hand-off netlists. A netlist that is not there fails its check; give the placed
# ones on the command line to run before routing.
SIM_TILE_NETLIST ?= $(BUILD)/ttp_tile/views/ttp_tile.v
SIM_TOP_NETLIST ?= $(BUILD)/ttp_top/views/ttp_top.v
SIM_TILE_CHAINS ?= $(BUILD)/ttp_tile/place/scan_chains.txt
SIM_TOP_CHAINS ?= $(BUILD)/ttp_top/place/scan_chains.txt

# Simulator
# Cell timing is off. The cell models put a small delay on every flop output instead, so that a flop behind a
# clock gate never samples a neighbour that has already switched at the same edge.
poppy_sim = timeout $(SIM_TIMEOUT) poppy sim -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed $(SIM_SEED)

# Run one bench and judge it: label, log, arguments, report prefix
# A run passes only with exit 0, its PASS line and no FAIL. It adds to $failed otherwise.
define sim_bench
start=$$SECONDS; mkdir -p $(dir $(2)); \
	$(poppy_sim) $(3) 2>&1 | tee $(2) | { grep --line-buffered "^$(4):" | sed -u "s/^/  /"; true; }; status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 0 ] && grep -q "^$(4): PASS" $(2) && ! grep -q "FAIL" $(2); then \
		echo "$(1): PASS in $$((SECONDS - start)) s"; \
	else \
		echo "$(1): FAIL in $$((SECONDS - start)) s, exit $$status, log $(2)"; failed=$$((failed + 1)); \
	fi
endef

# Run one bench on a spoiled input: label, log, arguments, report prefix, pattern the failure must show
# The fault counts as caught only when the run fails and its log names the planted fault.
define sim_fault
start=$$SECONDS; mkdir -p $(dir $(2)); \
	$(poppy_sim) $(3) > $(2) 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q "$(4): FAIL" $(2) && grep -qE "$(5)" $(2); then \
		echo "$(1): caught in $$((SECONDS - start)) s"; grep -hE "$(5)" $(2) | head -2 | sed "s/^/  /"; \
	else \
		echo "$(1): FAIL, the fault was not caught (exit $$status), log $(2)"; failed=$$((failed + 1)); \
	fi
endef

# Make again from the same top makefile
sim_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# Stop on a missing input
sim_need = for file in $(1); do if [ ! -f $$file ]; then echo "$(2): FAIL, $$file is missing"; exit 1; fi; done

# Cell models of every threshold voltage
$(SIM_CELLS): scripts/sim_cells.py
	@$(PYTHON) scripts/sim_cells.py --kit $(SIM_KIT) --out $@

# RTL file list with the macro models and the clock gate's cell
# SIM_SOURCES names a folder that holds a patched copy of rtl/ to simulate instead, such as the layer mask's.
SIM_SOURCES ?=
$(SIM_DIR)/rtl.f: $(if $(SIM_SOURCES),$(SIM_SOURCES)/)rtl/filelist.f FORCE
	@mkdir -p $(@D)
	@{ grep -v '^\s*\(#\|//\|$$\)' $< | sed "s|^|$(if $(SIM_SOURCES),$(SIM_SOURCES)/)|"; \
		printf '%s\n' $(SIM_MACROS) $(SIM_KIT)/asap7sc7p5t_SEQ_RVT_TT_220101.v; } > $@

# Scan flush of each level
sim-scan-tile: $(SIM_CELLS)
	@$(call sim_need,$(SIM_TILE_NETLIST) $(SIM_TILE_CHAINS),sim-scan-tile)
	@mkdir -p $(SIM_DIR)/scan/ttp_tile
	@$(PYTHON) scripts/scan_chains.py --tile-chains $(SIM_TILE_CHAINS) --tile-netlist $(SIM_TILE_NETLIST) \
		--out $(SIM_DIR)/scan/ttp_tile/chains.svh
	@failed=0; $(call sim_bench,sim-scan-tile,$(SIM_DIR)/scan/ttp_tile/flush.log,\
		--top scan_flush_tb +incdir+$(SIM_DIR)/scan/ttp_tile $(SIM_CELLS) $(SIM_TILE_NETLIST) tb/checks/scan_flush_tb.sv +seed=$(SIM_SEED),scan flush); \
		[ $$failed -eq 0 ]

sim-scan-top: $(SIM_CELLS)
	@$(call sim_need,$(SIM_TILE_NETLIST) $(SIM_TOP_NETLIST) $(SIM_TILE_CHAINS) $(SIM_TOP_CHAINS),sim-scan-top)
	@mkdir -p $(SIM_DIR)/scan/ttp_top
	@$(PYTHON) scripts/scan_chains.py --tile-chains $(SIM_TILE_CHAINS) --tile-netlist $(SIM_TILE_NETLIST) \
		--top-chains $(SIM_TOP_CHAINS) --top-netlist $(SIM_TOP_NETLIST) --out $(SIM_DIR)/scan/ttp_top/chains.svh
	@failed=0; $(call sim_bench,sim-scan-top,$(SIM_DIR)/scan/ttp_top/flush.log,\
		--top scan_flush_tb -DSCAN_TOP +incdir+$(SIM_DIR)/scan/ttp_top $(SIM_CELLS) $(SIM_MACROS) $(SIM_TILE_NETLIST) $(SIM_TOP_NETLIST) \
		tb/checks/scan_flush_tb.sv +seed=$(SIM_SEED),scan flush); \
		[ $$failed -eq 0 ]

sim-scan:
	@failed=0; for target in sim-scan-tile sim-scan-top; do \
		$(sim_make) $$target || failed=1; done; [ $$failed -eq 0 ]

# Four-state reset from all-X and after a random scan load, both resets at their minimum lengths
# Each run is named START-ALIGN: the start state, and whether the two resets begin or end together.
SIM_RESET_RUNS := x-start x-end scan-start scan-end
sim_reset_args = --top reset_check_tb +incdir+tb/checks $(1) tb/checks/reset_check_tb.sv \
	+start=$(word 1,$(subst -, ,$(2))) +align=$(word 2,$(subst -, ,$(2))) +seed=$(SIM_SEED)

sim-reset-rtl: $(SIM_DIR)/rtl.f
	@failed=0; $(foreach run,$(SIM_RESET_RUNS),$(call sim_bench,sim-reset-rtl $(run),$(SIM_DIR)/reset/rtl_$(run).log,\
		$(call sim_reset_args,-f $(SIM_DIR)/rtl.f,$(run)),reset check);) \
		[ $$failed -eq 0 ]

sim-reset-gates: $(SIM_CELLS)
	@$(call sim_need,$(SIM_TILE_NETLIST) $(SIM_TOP_NETLIST),sim-reset-gates)
	@failed=0; $(foreach run,$(SIM_RESET_RUNS),$(call sim_bench,sim-reset-gates $(run),$(SIM_DIR)/reset/gates_$(run).log,\
		$(call sim_reset_args,$(SIM_CELLS) $(SIM_MACROS) $(SIM_TILE_NETLIST) $(SIM_TOP_NETLIST),$(run)),reset check);) \
		[ $$failed -eq 0 ]

sim-reset:
	@failed=0; $(sim_make) sim-reset-rtl || failed=1; \
		$(sim_make) sim-reset-gates || failed=1; [ $$failed -eq 0 ]

# Latency from the hit input register to the gated sector sums, on the RTL
SIM_LATENCY_SEEDS := 1 2 3
sim_latency_args = --top latency_tb +incdir+tb/checks -f $(1) tb/checks/latency_tb.sv +seed=$(2)

sim-latency: $(SIM_DIR)/rtl.f
	@failed=0; $(foreach seed,$(SIM_LATENCY_SEEDS),$(call sim_bench,sim-latency seed $(seed),$(SIM_DIR)/latency/seed_$(seed).log,\
		$(call sim_latency_args,$(SIM_DIR)/rtl.f,$(seed)),latency);) \
		[ $$failed -eq 0 ]

# AXI offers dropped by a master reset, on the RTL
sim_axi_dropped_args = --top axi_dropped_tb +incdir+tb/checks -f $(1) tb/checks/axi_dropped_tb.sv

sim-axi-dropped: $(SIM_DIR)/rtl.f
	@failed=0; $(call sim_bench,sim-axi-dropped,$(SIM_DIR)/axi_dropped/rtl.log,\
		$(call sim_axi_dropped_args,$(SIM_DIR)/rtl.f),axi dropped); \
		[ $$failed -eq 0 ]

# Each check on a spoiled input
# Scan: a tile flop is dropped from chain 0 in a netlist copy, and the end inverter of top chain 50 is flipped
# in a record copy. Reset: the settings clock gate loses its reset term in an RTL copy, and its enable is tied
# low in a netlist copy, so CTRL keeps what it held. The RTL run starts from the scan load, because from all-X
# the unknown enable lets the gated clock through during reset and hides the fault.
# Latency: four repeater stages between the tiles and the classifier must fail, and three must still pass at
# the limit. Dropped AXI offers: the slave completes every offer in an RTL copy, whatever the valids.
SIM_FAULTS := $(SIM_DIR)/faults
sim-scan-faults: $(SIM_CELLS)
	@$(call sim_need,$(SIM_TILE_NETLIST) $(SIM_TOP_NETLIST) $(SIM_TILE_CHAINS) $(SIM_TOP_CHAINS),sim-scan-faults)
	@mkdir -p $(SIM_FAULTS)/scan_skip $(SIM_FAULTS)/scan_inverter
	@$(PYTHON) scripts/sim_fault.py scan-skip --netlist $(SIM_TILE_NETLIST) --chains $(SIM_TILE_CHAINS) --chain 0 --position 100 \
		--out $(SIM_FAULTS)/scan_skip/ttp_tile.v
	@$(PYTHON) scripts/scan_chains.py --tile-chains $(SIM_TILE_CHAINS) --tile-netlist $(SIM_FAULTS)/scan_skip/ttp_tile.v \
		--out $(SIM_FAULTS)/scan_skip/chains.svh
	@$(PYTHON) scripts/sim_fault.py scan-inverter --chains $(SIM_TOP_CHAINS) --chain 50 --out $(SIM_FAULTS)/scan_inverter/scan_chains.txt
	@$(PYTHON) scripts/scan_chains.py --tile-chains $(SIM_TILE_CHAINS) --tile-netlist $(SIM_TILE_NETLIST) \
		--top-chains $(SIM_FAULTS)/scan_inverter/scan_chains.txt --top-netlist $(SIM_TOP_NETLIST) --out $(SIM_FAULTS)/scan_inverter/chains.svh
	@failed=0; \
		$(call sim_fault,sim-scan-faults dropped flop,$(SIM_FAULTS)/scan_skip/flush.log,\
			--top scan_flush_tb +incdir+$(SIM_FAULTS)/scan_skip $(SIM_CELLS) $(SIM_FAULTS)/scan_skip/ttp_tile.v tb/checks/scan_flush_tb.sv,\
			scan flush,chain 0 shows); \
		$(call sim_fault,sim-scan-faults end inverter,$(SIM_FAULTS)/scan_inverter/flush.log,\
			--top scan_flush_tb -DSCAN_TOP +incdir+$(SIM_FAULTS)/scan_inverter $(SIM_CELLS) $(SIM_MACROS) $(SIM_TILE_NETLIST) $(SIM_TOP_NETLIST) \
			tb/checks/scan_flush_tb.sv,scan flush,chain 50 shows); \
		[ $$failed -eq 0 ]

sim-reset-faults: $(SIM_DIR)/rtl.f $(SIM_CELLS)
	@$(call sim_need,$(SIM_TILE_NETLIST) $(SIM_TOP_NETLIST),sim-reset-faults)
	@$(PYTHON) scripts/sim_fault.py reset --rtl-list $(SIM_DIR)/rtl.f --out $(SIM_FAULTS)/reset
	@$(PYTHON) scripts/sim_fault.py gate-enable --netlist $(SIM_TOP_NETLIST) --instance u_config.u_settings_gate.u_icg \
		--out $(SIM_FAULTS)/reset/ttp_top.v
	@failed=0; \
		$(call sim_fault,sim-reset-faults rtl settings gate,$(SIM_FAULTS)/reset/rtl_scan-start.log,\
			$(call sim_reset_args,-f $(SIM_FAULTS)/reset/rtl.f,scan-start),reset check,CTRL at 0x0000 reads); \
		$(call sim_fault,sim-reset-faults gates settings gate,$(SIM_FAULTS)/reset/gates_x-start.log,\
			$(call sim_reset_args,$(SIM_CELLS) $(SIM_MACROS) $(SIM_TILE_NETLIST) $(SIM_FAULTS)/reset/ttp_top.v,x-start),reset check,CTRL at 0x0000 reads); \
		[ $$failed -eq 0 ]

sim-latency-faults: $(SIM_DIR)/rtl.f
	@$(PYTHON) scripts/sim_fault.py latency --rtl-list $(SIM_DIR)/rtl.f --stages 4 --out $(SIM_FAULTS)/latency_4
	@$(PYTHON) scripts/sim_fault.py latency --rtl-list $(SIM_DIR)/rtl.f --stages 3 --out $(SIM_FAULTS)/latency_3
	@failed=0; \
		$(call sim_fault,sim-latency-faults four stages,$(SIM_FAULTS)/latency_4/seed_1.log,\
			$(call sim_latency_args,$(SIM_FAULTS)/latency_4/rtl.f,1),latency,12 cycles is over the limit); \
		$(call sim_bench,sim-latency-faults three stages,$(SIM_FAULTS)/latency_3/seed_1.log,\
			$(call sim_latency_args,$(SIM_FAULTS)/latency_3/rtl.f,1),latency); \
		[ $$failed -eq 0 ]

sim-axi-dropped-faults: $(SIM_DIR)/rtl.f
	@$(PYTHON) scripts/sim_fault.py axi-offer --rtl-list $(SIM_DIR)/rtl.f --out $(SIM_FAULTS)/axi_offer
	@failed=0; \
		$(call sim_fault,sim-axi-dropped-faults offer without valids,$(SIM_FAULTS)/axi_offer/rtl.log,\
			$(call sim_axi_dropped_args,$(SIM_FAULTS)/axi_offer/rtl.f),axi dropped,with no write transferred); \
		[ $$failed -eq 0 ]

sim-faults:
	@failed=0; for target in sim-scan-faults sim-reset-faults sim-latency-faults sim-axi-dropped-faults; do \
		$(sim_make) $$target || failed=1; done; [ $$failed -eq 0 ]

# All simulation checks
sim-checks:
	@failed=0; for target in sim-scan sim-reset sim-latency sim-axi-dropped sim-faults; do \
		$(sim_make) $$target || failed=1; done; \
		if [ $$failed -eq 0 ]; then echo "sim-checks: PASS"; else echo "sim-checks: FAIL"; exit 1; fi

.PHONY: sim-scan sim-scan-tile sim-scan-top sim-reset sim-reset-rtl sim-reset-gates sim-latency sim-axi-dropped \
	sim-faults sim-scan-faults sim-reset-faults sim-latency-faults sim-axi-dropped-faults sim-checks
