# Tools of the flow: synthesis, layout, simulation and equivalence
SYNTHESIS   = gatesyn
LAYOUT      = laypnr
SIMULATOR   = poppy
EQUIVALENCE = eqcheck
SIGNOFF_DIR = /opt/signoff
export SIGNOFF_DIR

# Synthesis runs the project's own script on the flow's variables
define run_synthesis
	$(SYNTHESIS) --run-record $(RESULTS_DIR)/synth.record.json tools/synth.tcl $(1) > $(LOG_DIR)/synth.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/synth.log; exit 1; }
endef

# A layout stage runs one Tcl script and stops at the first error. Its log
# goes to LOG_DIR, or to the folder given as the third argument.
define run_layout
	STAGE_INPUT=$(2) $(LAYOUT) -exit -no_init $(1) > $(or $(3),$(LOG_DIR))/$(notdir $(basename $(1))).log 2>&1 \
	  || { tail -20 $(or $(3),$(LOG_DIR))/$(notdir $(basename $(1))).log; exit 1; }
endef

# A constraint that names nothing leaves a warning of the timer in the log
define check_constraint_names
	@! grep -E '^\[WARNING STA-[0-9]+\] .*(not found|is dropped)' $(1) || { echo "constraints name objects that are not there"; exit 1; }
endef

# Equivalence of a layout netlist with the RTL. The checker refuses paths
# through links and inputs in its working folder, so it runs in the real
# build folder with its inputs one folder below. The scan outputs leave both
# designs. The checker takes the pads for boxes, so scan_en held at 0 at its
# port does not reach the scan flops: their scan enables are tied off in the
# copy of the layout netlist instead.
EQ_BUDGET_S ?= 1800
define run_equivalence
	rm -rf $(2) && mkdir -p $(2)/in
	$(SYNTHESIS) ref --top $(DESIGN_NAME) $(foreach lib,$(LIB_FILES),--lib $(lib)) --remove-port scan_out --all-boxes \
	  --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(VERILOG_FILES) > $(2)/ref.log 2>&1 \
	  || { tail -20 $(2)/ref.log; exit 1; }
	perl -0pe 's/,\s*scan_out\)/)/; s/^\s*scan_out,\n//m; s/^ output \[3:0\] scan_out;\n//m; s/\.pad\(scan_out\[\d\]\)/.pad()/g; s/(u_pad_scan_out_\d \(\.c2p\()[^)]*\)/$${1}1\x27b0)/g; s/(sg13g2_sdfrb\w+ [^;]*?\.SCE\()[^)]*\)/$${1}1\x27b0)/g' \
	  $(1) > $(2)/in/layout.v
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/layout.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_NAME)'"; \
	  echo "verilog_design2_top: '$(DESIGN_NAME)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(LIB_FILES),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk, spi_sclk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "ignored_cells: [$(IO_BONDPAD_NAME)]"; \
	  echo "hints: ['$(abspath $(RESULTS_DIR))/synth_stages']"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "budget_wall_s: $(EQ_BUDGET_S)"; \
	  echo "report_json: report.json"; } > $(2)/job.yaml
	cd $(2) && $(EQUIVALENCE) --config job.yaml > equivalence.log 2>&1 \
	  || { tail -30 equivalence.log; exit 1; }
	tail -5 $(2)/equivalence.log
endef
comma := ,
space := $(subst ,, )

# The router's noise estimate in a layout log: the line that counts the nets
# ahead of set or reset pins that switching neighbours could flip and names
# the worst, or "no net flagged" once the run has ended without one
define noise_estimate_line
grep -q '^noise_probe: done' $(1) || { echo "noise estimate: $(1) did not finish"; exit 1; }; \
  line=$$(grep -h 'RSZ-9971' $(1) | sed 's/^\[WARNING RSZ-9971\] //'); echo "$(2): $${line:-no net flagged}"
endef

# Four-state simulation for the reset check and the scan shift check
FOUR_STATE_SIM = $(SIMULATOR) sim -nospecify --seed 1 --threads 4 --build-threads 4
