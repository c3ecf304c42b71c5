# Equivalence of the changed top's netlists at its ports, for the layer mask ECO
# Needs tools/flow.mk (REF_LIB, EQUIV_LIBS, EQUIV_THREADS, EQUIV_WALL) from the Makefile.
# The golden is the resynthesized patched top, the candidate the ECO's final netlist. The tiles are boxes,
# whose ports a reference of the patched RTL gives; the memories are cells of their Liberty. Scan outputs are
# taken off both, scan_en and test_mode are held low, and the check replaces the golden by the candidate at
# the ports, so registers need not pair one to one. Only exit 0 passes.
# Words: golden netlist, candidate netlist, RTL file list, macro Liberty files, work folder
define netlist_equivalence
rm -rf $(5) && mkdir -p $(5)/in
gatesyn ref --top ttp_top --lib $(REF_LIB) $(foreach lib,$(4),--lib $(lib)) --blackbox ttp_tile --remove-port scan_out \
	-o $(5)/in/ref.v --findings $(5)/in/ref.findings $$(grep -v '^#' $(3)) > $(5)/ref.log 2>&1 || (tail -5 $(5)/ref.log; exit 1)
python3 tools/drop_port.py scan_out $(1) $(5)/in/golden.v
python3 tools/drop_port.py scan_out $(2) $(5)/in/net.v
printf '%s\n' \
	"input_paths:" \
	"  - ['in/golden.v', 'in/ref.v.boxes']" \
	"  - ['in/net.v', 'in/ref.v.boxes']" \
	"verilog_design1_top: 'ttp_top'" \
	"verilog_design2_top: 'ttp_top'" \
	"liberty_files: [$(foreach lib,$(4),'$(abspath $(lib))',)$(EQUIV_LIBS)]" \
	"mode: replace" \
	"golden_x: free" \
	"coarse_cells: true" \
	"clock: [core_clk, axi_clk]" \
	"control_rule: off" \
	"constants: {scan_en: 0, test_mode: 0}" \
	"ignored_cells: [TAPCELL_ASAP7_75t_R]" \
	"report_json: report.json" \
	"log_file: check.log" \
	"threads: $(EQUIV_THREADS)" \
	"budget_wall_s: $(EQUIV_WALL)" > $(5)/job.yaml
cd $$(realpath $(5)) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	grep -h "Verdict" run.log | sed 's/^.*Verdict: /equivalence: /' | tail -1; exit $$status
endef
