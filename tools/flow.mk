# Tool invocations for the Makefile

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SYNTH_THREADS ?= 4
LAYOUT_THREADS ?= 8
EQUIV_THREADS ?= 4
EQUIV_WALL ?= 3600

# Synthesis: top, file list, constraints, output folder
synthesize = PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LIBS="$(MACRO_LIBS)" BLACK_BOXES="$(BLACK_BOXES)" \
	gatesyn tools/synth.tcl $(1) $(2) $(3) $(4) $(SYNTH_THREADS) > $(4)/synth.log 2>&1

# Layout step: script, output folder, log name
# FLOW_UNMATCHED matches the timer's warnings on an SDC query that finds nothing, so the flow can stop on them.
SDC_UNMATCHED := \[WARNING STA-[0-9]+\] .*(not found\.|does nothing|nothing is named)
layout = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=flow FLOW_GRADE=$(GRADE) FLOW_OUT=$(2) FLOW_UNMATCHED='$(SDC_UNMATCHED)' MACRO_LEFS="$(MACRO_LEFS)" MACRO_LIBS="$(MACRO_LIBS)" \
	laypnr -threads $(LAYOUT_THREADS) -no_init -no_splash -exit -log $(2)/$(3).log $(1) > /dev/null

# Equivalence of a layout netlist with the RTL: top, file list, netlist, work folder
# The checker refuses linked paths and inputs in its own folder, so it runs in the real folder with the inputs in in/.
# Scan outputs are taken off both sides and scan_en is held low, so only the functional logic is compared.
define equivalence
rm -rf $(4) && mkdir -p $(4)/in
gatesyn ref --top $(1) --lib $(REF_LIB) --remove-port scan_out -o $(4)/in/ref.v --findings $(4)/in/ref.findings $$(grep -v '^#' $(2)) > $(4)/ref.log 2>&1
python3 tools/drop_port.py scan_out $(3) $(4)/in/net.v
printf '%s\n' \
	"input_paths: ['in/ref.v', 'in/net.v']" \
	"verilog_design1_top: '$(1)'" \
	"verilog_design2_top: '$(1)'" \
	"liberty_files: [$(EQUIV_LIBS)]" \
	"mode: replace" \
	"golden_x: free" \
	"coarse_cells: true" \
	"clock: [core_clk]" \
	"constants: {scan_en: 0}" \
	"ignored_cells: [TAPCELL_ASAP7_75t_R]" \
	"report_json: report.json" \
	"log_file: check.log" \
	"threads: $(EQUIV_THREADS)" \
	"budget_wall_s: $(EQUIV_WALL)" > $(4)/job.yaml
cd $$(realpath $(4)) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; exit $$status
endef

# Libraries for the equivalence job
# The reference reads the clock gate that the RTL instantiates from the RVT flops' library.
REF_LIB = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
EQUIV_LIBS = $(shell ls $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib* | sed "s/.*/'&'/" | paste -sd, -)
