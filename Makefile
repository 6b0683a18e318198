include flow/config.mk
include tools/tools.mk

export RESULTS_DIR ?= build/$(DESIGN_NAME)
export REPORTS_DIR ?= $(RESULTS_DIR)/reports
export LOG_DIR     ?= $(RESULTS_DIR)/logs
STAMPS := $(RESULTS_DIR)/stamps

.PHONY: synth floorplan place cts route eco timing gds signoff ci-flow ci-checks check-floorplan check-floorplan-turned check-floorplan-refusals equivalence picture clean FORCE
.DELETE_ON_ERROR:

# CONTENT STAMPS
# A stage reruns when the content of its inputs changes, not their dates. Each
# stamp holds a hash of the input files and of the stage's settings, and is
# rewritten only when that hash changes.
hash_files    = cat $(filter-out FORCE,$^) | sha256sum | cut -c1-64
define update_stamp
	@mkdir -p $(STAMPS) $(REPORTS_DIR) $(LOG_DIR)
	@{ $(hash_files); echo '$(strip $(foreach name,$(1),$(name)=$($(name))))' | sha256sum | cut -c1-64; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

SYNTH_SETTINGS     = DESIGN_NAME VERILOG_FILES LIB_FILES DONT_USE_CELLS SYNTH_ONLY_DONT_USE TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT
FLOORPLAN_SETTINGS = DIE_AREA CORE_AREA MACRO_ROW_WIDTH_MIN IO_WEST_PINS IO_EAST_PINS IO_NORTH_PINS IO_SOUTH_PINS \
                     IO_LENGTH IO_BONDPAD_SIZE IO_SEALRING_OFFSET IO_CORE_MARGIN IO_FILLER_CELLS SCAN_FLOP_MAP
MACRO_SETTINGS     = MACRO_PLACE_HALO MACRO_ROW_GAP MACRO_CHANNEL_SHARE MACRO_ROW_4_STRIP MACRO_ROW_4_TOP_HALO MACRO_ROW_1 MACRO_ROW_2 MACRO_ROW_3 MACRO_ROW_4
SCAN_SETTINGS      = SCAN_FLOP_MAP SCAN_CHAINS
PDN_SETTINGS       = PDN_RING_WIDTH PDN_RING_SPACING PDN_RING_OFFSET PDN_STRAP_WIDTH PDN_FEED_STRAP_WIDTH PDN_STRAP_SPACING PDN_STRAP_PITCH PDN_RAIL_VIA_COLUMNS \
                     PDN_FEED_PADS_EW PDN_FEED_PADS_NS PDN_SRAM_STRAP_WIDTH PDN_SRAM_STRAP_PITCH
PLACE_SETTINGS     = PLACE_DENSITY PLACE_REGION_DEPTH STRIP_INPUT_PADS STRIP_OUTPUT_PADS STRIP_INPUT_CELL STRIP_OUTPUT_CELL RESET_INPUT_PADS MACRO_ROW_4_TOP_HALO MACRO_ROW_1 MACRO_ROW_2 MACRO_ROW_4 MIN_ROUTING_LAYER MAX_ROUTING_LAYER SETUP_SLACK_MARGIN SCAN_CHAINS
CTS_SETTINGS       = CTS_TRUNK_CELL CTS_TRUNK_SPACING CTS_BUF_LIST CTS_TREE_BUF SPI_CLOCK_MUX CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER \
                     CTS_MAX_SKEW CLOCK_GATE_CELL CLOCK_GATE_FANOUT CLOCK_GATE_SPAN \
                     CLOCK_BALANCE_CELL CLOCK_BALANCE_STEP CLOCK_BALANCE_ROUNDS CLOCK_BALANCE_WINDOW \
                     CLOCK_BALANCE_DIRECT CLOCK_BALANCE_LEAF_CELL HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN

$(STAMPS)/synth.sha: $(VERILOG_FILES) tools/synth.tcl constraints/drs_chip_func.sdc $(SDC_FILE) FORCE
	$(call update_stamp,$(SYNTH_SETTINGS))
$(STAMPS)/floorplan.sha: $(RESULTS_DIR)/synth.v flow/setup.tcl flow/floorplan.tcl FORCE
	$(call update_stamp,$(FLOORPLAN_SETTINGS))
$(STAMPS)/macros.sha: $(RESULTS_DIR)/floorplan.odb flow/macros.tcl FORCE
	$(call update_stamp,$(MACRO_SETTINGS))
$(STAMPS)/scan_swap.sha: $(RESULTS_DIR)/macros.odb flow/scan.tcl flow/scan_swap.tcl FORCE
	$(call update_stamp,$(SCAN_SETTINGS))
$(STAMPS)/pdn.sha: $(RESULTS_DIR)/scan_swap.odb flow/pdn.tcl FORCE
	$(call update_stamp,$(PDN_SETTINGS))
$(STAMPS)/place.sha: $(RESULTS_DIR)/pdn.odb flow/scan.tcl flow/place.tcl $(SDC_FILE) constraints/drs_chip_func.sdc FORCE
	$(call update_stamp,$(PLACE_SETTINGS))
$(STAMPS)/cts.sha: $(RESULTS_DIR)/place.odb flow/cts.tcl flow/clock_gates.tcl flow/clock_balance.tcl $(SDC_FILE) constraints/drs_chip_func.sdc FORCE
	$(call update_stamp,$(CTS_SETTINGS))
ROUTE_SETTINGS     = SPACED_INPUT_PADS MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTING_LAYER_ADJUSTMENTS FILL_CELLS HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN
$(STAMPS)/repair_modes.sha: $(RESULTS_DIR)/cts.odb flow/repair_mode.tcl $(SIGNOFF_SDC_FILES) FORCE
	$(call update_stamp,HOLD_SLACK_MARGIN CTS_MODES)
$(STAMPS)/route.sha: $(RESULTS_DIR)/repair_modes.odb flow/route.tcl $(SDC_FILE) constraints/drs_chip_func.sdc FORCE
	$(call update_stamp,$(ROUTE_SETTINGS))
ECO_SETTINGS       = ECO_SLEW_MARGIN ECO_CAP_MARGIN ECO_HOLD_MARGIN SRAM_OUTPUT_MAX_CAP ECO_SRAM_BUFFER ROUTING_LAYER_ADJUSTMENTS FILL_CELLS
$(STAMPS)/eco.sha: $(RESULTS_DIR)/route.odb flow/eco.tcl $(SDC_FILE) constraints/drs_chip_func.sdc FORCE
	$(call update_stamp,$(ECO_SETTINGS))

# SYNTHESIS
$(RESULTS_DIR)/synth.v: $(STAMPS)/synth.sha
	$(call run_synthesis,$@)

# LAYOUT STAGES
$(RESULTS_DIR)/floorplan.odb: $(STAMPS)/floorplan.sha
	$(call run_layout,flow/floorplan.tcl,$(RESULTS_DIR)/synth.v)
$(RESULTS_DIR)/macros.odb: $(STAMPS)/macros.sha
	$(call run_layout,flow/macros.tcl,$(RESULTS_DIR)/floorplan.odb)
$(RESULTS_DIR)/scan_swap.odb: $(STAMPS)/scan_swap.sha
	$(call run_layout,flow/scan_swap.tcl,$(RESULTS_DIR)/macros.odb)
$(RESULTS_DIR)/pdn.odb: $(STAMPS)/pdn.sha
	$(call run_layout,flow/pdn.tcl,$(RESULTS_DIR)/scan_swap.odb)
$(RESULTS_DIR)/place.odb: $(STAMPS)/place.sha
	$(call run_layout,flow/place.tcl,$(RESULTS_DIR)/pdn.odb)
$(RESULTS_DIR)/cts.odb: $(STAMPS)/cts.sha
	$(call run_layout,flow/cts.tcl,$(RESULTS_DIR)/place.odb)
# Hold repair after the tree, a mode and a corner at a time, each run on the
# database of the one before
REPAIR_STEPS = $(foreach mode,func $(CTS_MODES),$(foreach corner,slow fast,$(mode)_$(corner)))
$(RESULTS_DIR)/repair_modes.odb: $(STAMPS)/repair_modes.sha
	cp $(RESULTS_DIR)/cts.odb $(RESULTS_DIR)/repair_work.odb
	$(foreach step,$(REPAIR_STEPS),TIMING_MODE=$(firstword $(subst _, ,$(step))) TIMING_CORNER=$(lastword $(subst _, ,$(step))) \
	  STAGE_OUTPUT=$(RESULTS_DIR)/repair_work.odb $(call run_layout,flow/repair_mode.tcl,$(RESULTS_DIR)/repair_work.odb) && mv $(LOG_DIR)/repair_mode.log $(LOG_DIR)/repair_$(step).log;)
	mv $(RESULTS_DIR)/repair_work.odb $@
$(RESULTS_DIR)/route.odb: $(STAMPS)/route.sha
	$(call run_layout,flow/route.tcl,$(RESULTS_DIR)/repair_modes.odb)
# The last slew, capacitance and hold misses, mended on the routed database
$(RESULTS_DIR)/eco.odb: $(STAMPS)/eco.sha
	$(call run_layout,flow/eco.tcl,$(RESULTS_DIR)/route.odb)

synth: $(RESULTS_DIR)/synth.v
floorplan: $(RESULTS_DIR)/pdn.odb
place: $(RESULTS_DIR)/place.odb
cts: $(RESULTS_DIR)/cts.odb
route: $(RESULTS_DIR)/route.odb
eco: $(RESULTS_DIR)/eco.odb

# GDS
# The routed layout is streamed with the cells' own GDS, inside the kit's seal
# ring, then filled
GDS_DIR = $(RESULTS_DIR)/gds
gds: $(RESULTS_DIR)/final.gds $(RESULTS_DIR)/final.def $(RESULTS_DIR)/final.odb $(RESULTS_DIR)/route_start.odb

$(RESULTS_DIR)/final.def: $(RESULTS_DIR)/eco.odb
	cp $(RESULTS_DIR)/eco.def $@

# Sign-off reads an OpenROAD database, which the open OpenROAD writes from the
# routed DEF, because it cannot read the layout tool's own database.
$(RESULTS_DIR)/final.odb: $(RESULTS_DIR)/final.def flow/export_odb.tcl
	EXPORT_DEF=$< EXPORT_ODB=$@ openroad -exit -no_init flow/export_odb.tcl > $(LOG_DIR)/export_odb.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/export_odb.log; exit 1; }

# The routed layout before the ECO, which sign-off's frozen check compares with
$(RESULTS_DIR)/route_start.odb: $(RESULTS_DIR)/route.odb flow/export_odb.tcl
	EXPORT_DEF=$(RESULTS_DIR)/route.def EXPORT_ODB=$@ openroad -exit -no_init flow/export_odb.tcl > $(LOG_DIR)/export_start.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/export_start.log; exit 1; }

$(GDS_DIR)/klayout.lyt: $(KLAYOUT_TECH_FILE) $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
	@mkdir -p $(GDS_DIR)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH_FILE) --output $@ \
	  --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --reference-dir $(RESULTS_DIR) --map-files $(GDS_LAYER_MAP)

# The kit's seal-ring cell lays its width along y, so the die's height goes
# in as the width; the ring's extent is checked against the die
$(GDS_DIR)/sealring.gds: $(RESULTS_DIR)/eco.odb
	@mkdir -p $(GDS_DIR)
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT_DIR) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT_DIR)/tech/scripts/sealring.py \
	  -rd width=$$(awk '/^DIEAREA/ {print $$8 / 1000}' $(RESULTS_DIR)/eco.def) \
	  -rd height=$$(awk '/^DIEAREA/ {print $$7 / 1000}' $(RESULTS_DIR)/eco.def) -rd output=$@ > $(LOG_DIR)/sealring.log 2>&1
	python3 scripts/check_seal_ring.py $@ $(RESULTS_DIR)/eco.def

$(GDS_DIR)/$(DESIGN_NAME)_merged.gds: $(RESULTS_DIR)/eco.odb $(GDS_DIR)/klayout.lyt $(GDS_DIR)/sealring.gds
	klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(RESULTS_DIR)/eco.def -rd in_files="$(GDS_FILES)" \
	  -rd seal_file=$(GDS_DIR)/sealring.gds -rd out_file=$@ -rd tech_file=$(GDS_DIR)/klayout.lyt \
	  -rd layer_map=$(GDS_LAYER_MAP) -r $(FLOW_HOME)/util/def2stream.py > $(LOG_DIR)/merge.log 2>&1

# The kit's filler fills TopMetal1 and TopMetal2; the project's own tiled fill
# then fills Activ, GatPoly and Metal1 to Metal5
$(GDS_DIR)/$(DESIGN_NAME)_top_fill.gds: $(GDS_DIR)/$(DESIGN_NAME)_merged.gds
	cd $(GDS_DIR) && PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT_DIR) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT_DIR)/tech/scripts/filler.py \
	  -rd output_file=$(abspath $@) $(FILL_ARGS) $(abspath $<) > $(abspath $(LOG_DIR))/top_fill.log 2>&1

# GDS_WRITE_TIME = 0 clears the write time from the library and every
# structure
$(RESULTS_DIR)/final.gds: $(GDS_DIR)/$(DESIGN_NAME)_top_fill.gds flow/fill.py
	klayout -zz -r flow/fill.py -rd in=$< -rd out=$@ -rd threads=$(FILL_THREADS) -rd tile=$(FILL_TILE) \
	  > $(LOG_DIR)/fill.log 2>&1 || { tail -20 $(LOG_DIR)/fill.log; exit 1; }
	tail -1 $(LOG_DIR)/fill.log
	$(if $(filter 0,$(GDS_WRITE_TIME)),python3 scripts/gds_no_time.py $@)

# SIGN-OFF
# The own checks run whatever sign-off's verdict, and any miss fails the
# target.
signoff: gds timing
	status=0; signoff run signoff/$(DESIGN_NAME).toml || status=1; \
	  $(MAKE) check-routed || status=1; exit $$status

# Each sign-off mode at both corners on the routed database
SIGNOFF_MODES = func shift bist capture
timing: $(RESULTS_DIR)/eco.odb
	$(foreach mode,$(SIGNOFF_MODES),$(foreach corner,slow fast,TIMING_MODE=$(mode) TIMING_CORNER=$(corner) \
	  $(call run_layout,flow/mode_timing.tcl,$(RESULTS_DIR)/eco.odb) && mv $(LOG_DIR)/mode_timing.log $(LOG_DIR)/timing_$(mode)_$(corner).log;))
	@grep -h -A3 '^mode' $(foreach mode,$(SIGNOFF_MODES),$(foreach corner,slow fast,$(LOG_DIR)/timing_$(mode)_$(corner).log))

# LAYOUT CHECKS ON THE ROUTED DESIGN
# CHECK_LAYOUT names the routed database (route, or eco after the ECO). The
# current files come from the sign-off run in SIGNOFF_OUT, on that layout.
CHECK_LAYOUT ?= eco
SIGNOFF_OUT  ?= build/signoff/$(DESIGN_NAME)
CHECKS_DIR    = $(RESULTS_DIR)/checks/$(CHECK_LAYOUT)
.PHONY: check-routed check-clock-tree check-scan-shift check-reset-routed check-current-density check-floorplan-routed

check-routed: check-clock-tree check-scan-shift check-reset-routed check-current-density check-floorplan-routed check-pad-nets \
              check-accept-edge-routed check-wide-line-spacing

check-floorplan-routed: $(RESULTS_DIR)/final.def
	python3 scripts/check_floorplan.py $(RESULTS_DIR)/final.def --lef $(LEF_FILES)

# The kit's rules for the space beside wide lines on Metal1 to Metal5 and
# TopMetal2, on the filled GDS. Sign-off's run of the kit's deck reports no
# marker of them.
WIDE_LINE_RULES = TM2.bR M1.e M1.f $(foreach metal,2 3 4 5,M$(metal).e M$(metal).f)
.PHONY: check-wide-line-spacing check-wide-line-spacing-refusal
check-wide-line-spacing: $(RESULTS_DIR)/final.gds
	python3 scripts/wide_line_spacing.py $< --top $(DESIGN_NAME) --rules $(WIDE_LINE_RULES)

# The check must refuse two 12 um TopMetal2 lines 4 um apart and two 0.5 um
# Metal2 lines 0.22 um apart, and take them 5 and 0.24 um apart
WIDE_LINE_CASES = TM2.bR:134/0:12:4:5 M2.e:10/0:0.5:0.22:0.24
check-wide-line-spacing-refusal:
	@mkdir -p $(CI_DIR)
	@set -e; for case in $(WIDE_LINE_CASES); do \
	  set -- $$(echo $$case | tr : ' '); rule=$$1; layer=$$2; width=$$3; refused=$$4; taken=$$5; \
	  python3 scripts/parallel_lines.py $(CI_DIR)/lines_bad.gds --layer $$layer --width $$width --space $$refused; \
	  python3 scripts/parallel_lines.py $(CI_DIR)/lines_good.gds --layer $$layer --width $$width --space $$taken; \
	  if python3 scripts/wide_line_spacing.py $(CI_DIR)/lines_bad.gds --top lines --rules $$rule > $(CI_DIR)/lines_bad.log; then \
	    cat $(CI_DIR)/lines_bad.log; echo "$$rule: lines $$refused um apart were taken"; exit 1; fi; \
	  cat $(CI_DIR)/lines_bad.log; grep -q "^$$rule: 1 markers .*: FAIL$$" $(CI_DIR)/lines_bad.log; \
	  python3 scripts/wide_line_spacing.py $(CI_DIR)/lines_good.gds --top lines --rules $$rule; \
	done

# Each north signal pad's net, from the pad cell's core pin to its first
# cell in the north strip, at most PAD_NET_LIMIT um of routed wire
PAD_NET_LIMIT ?= 60
.PHONY: check-pad-nets
check-pad-nets: $(RESULTS_DIR)/final.def
	python3 scripts/check_pad_nets.py $< --inputs $(STRIP_INPUT_PADS) --outputs $(STRIP_OUTPUT_PADS) --limit $(PAD_NET_LIMIT)

# The clock tree is timed one corner per session on that corner's extracted
# wires, because both corners in one session mix the forwarded clocks'
# latencies. Both extractions run in one recipe, because each run writes the
# same log.
$(CHECKS_DIR)/func_slow.spef $(CHECKS_DIR)/func_fast.spef &: $(RESULTS_DIR)/$(CHECK_LAYOUT).odb
	@mkdir -p $(LOG_DIR) $(CHECKS_DIR)/reports
	$(foreach corner,slow fast,RESULTS_DIR=$(CHECKS_DIR) REPORTS_DIR=$(CHECKS_DIR)/reports TIMING_MODE=func TIMING_CORNER=$(corner) \
	  $(call run_layout,flow/mode_timing.tcl,$<) && mv $(LOG_DIR)/mode_timing.log $(LOG_DIR)/check_timing_func_$(corner).log;)

# Both corners run, and the target fails after them if either misses. The
# insertion bound at slow is release 2.0's measured 3.180 ns, which a new
# layout keeps, inside the specification's 3.5 ns limit; at fast it is the
# limit. Skew is bound by the limit, 0.6 ns.
CLOCK_TREE_MAX_INSERTION_slow ?= 3.180
CLOCK_TREE_MAX_INSERTION_fast ?= 3.5
check-clock-tree: $(CHECKS_DIR)/func_slow.spef $(CHECKS_DIR)/func_fast.spef
	@status=0; $(foreach corner,slow fast,( CLOCK_TREE_CORNER=$(corner) CLOCK_TREE_SPEF=$(CHECKS_DIR)/func_$(corner).spef \
	  CLOCK_TREE_MAX_INSERTION_NS=$(CLOCK_TREE_MAX_INSERTION_$(corner)) \
	  CLOCK_TREE_OUT=$(CHECKS_DIR)/clock_tree $(call run_layout,scripts/clock_tree.tcl,$(RESULTS_DIR)/$(CHECK_LAYOUT).odb) ) > /dev/null \
	  || status=1; mv $(LOG_DIR)/clock_tree.log $(LOG_DIR)/clock_tree_$(corner).log;) \
	grep -h '^clock_tree' $(LOG_DIR)/clock_tree_slow.log $(LOG_DIR)/clock_tree_fast.log; exit $$status

check-scan-shift: $(RESULTS_DIR)/$(CHECK_LAYOUT).odb
	python3 scripts/scan_shift.py $(RESULTS_DIR)/$(CHECK_LAYOUT).v --simulator "$(FOUR_STATE_SIM)" --chains $(SCAN_CHAINS) \
	  --out $(CHECKS_DIR)/scan_shift

check-reset-routed: $(RESULTS_DIR)/$(CHECK_LAYOUT).odb
	python3 scripts/four_state_reset.py --simulator "$(FOUR_STATE_SIM)" --no-rtl --netlist $(RESULTS_DIR)/$(CHECK_LAYOUT).v \
	  --out $(CHECKS_DIR)/four_state

check-current-density: $(RESULTS_DIR)/$(CHECK_LAYOUT).odb
	python3 scripts/current_density.py $(SIGNOFF_OUT)/ir --layout $(RESULTS_DIR)/$(CHECK_LAYOUT).def \
	  $(foreach lef,$(LEF_FILES),--lef $(lef)) --tech-lef $(TECH_LEF) --openroad "$(LAYOUT)" --out $(CHECKS_DIR)/current_density

# NOISE ESTIMATE
# The router's noise estimate on the routed layout, as the ECO stage makes it,
# and again with the rst_n and spi_cs_n pads taken off their ports: first
# rst_n alone, which leaves spi_cs_n's share, then both, which leaves the
# layout's own share. The estimate names only its worst net.
NOISE_OUT  = $(RESULTS_DIR)/noise
NOISE_RUNS = full:none spi_cs_n:u_pad_rst_n layout:u_pad_rst_n+u_pad_spi_cs_n
.PHONY: noise-estimate
noise-estimate: $(RESULTS_DIR)/eco.odb
	@mkdir -p $(NOISE_OUT) $(LOG_DIR)
	$(foreach run,$(NOISE_RUNS),NOISE_SPEF=$(NOISE_OUT)/noise.spef \
	  NOISE_CUT_PADS="$(filter-out none,$(subst +, ,$(lastword $(subst :, ,$(run)))))" \
	  $(call run_layout,flow/noise_probe.tcl,$<) && mv $(LOG_DIR)/noise_probe.log $(NOISE_OUT)/$(firstword $(subst :, ,$(run))).log;)
	rm -f $(NOISE_OUT)/noise.spef
	@( $(foreach run,$(NOISE_RUNS),$(call noise_estimate_line,$(NOISE_OUT)/$(firstword $(subst :, ,$(run))).log,$(firstword $(subst :, ,$(run))));) ) \
	  > $(NOISE_OUT)/summary.txt; status=$$?; cat $(NOISE_OUT)/summary.txt; exit $$status

# POWER OF BOTH WORKLOADS
# The tracking workload and the BIST run, each through sign-off's power and
# drop checks in a folder of its own, each averaged over its own window: the
# tracked frames of the workload run, after its memory loads, and the BIST.
# [power] in the sign-off configuration, its last table, names the larger of
# the two.
POWER_RUNS = tracking bist
power_table_tracking = [power]\nworkload = "test=workload,seed=1"\nfrom_ns = "tracking_start_ns"\nto_ns = "tracking_end_ns"\nmode = "func"\n
power_table_bist     = [power]\nworkload = "test=bist,seed=1"\nfrom_ns = "bist_start_ns"\nto_ns = "bist_end_ns"\nmode = "bist"\n
# SIGNOFF_CONFIG names the configuration and POWER_OUT the folder of the runs.
SIGNOFF_CONFIG ?= signoff/$(DESIGN_NAME).toml
POWER_OUT      ?= build
.PHONY: power-workloads
power-workloads: $(RESULTS_DIR)/final.odb
	@mkdir -p $(POWER_OUT)
	sed '/^\[power\]/,$$d' $(SIGNOFF_CONFIG) > $(POWER_OUT)/power_base.toml
	$(foreach run,$(POWER_RUNS),printf '$(power_table_$(run))' | cat $(POWER_OUT)/power_base.toml - > $(POWER_OUT)/power_$(run).toml;)
	pids=""; for run in $(POWER_RUNS); do \
	  signoff run $(POWER_OUT)/power_$$run.toml --only power,ir --out $(POWER_OUT)/power_$$run > $(POWER_OUT)/power_$$run.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h -e '^PASS' -e '^FAIL' -e '^ERROR' -e '^figures' $(foreach run,$(POWER_RUNS),$(POWER_OUT)/power_$(run).log); exit $$status

# DROP MAP
# The static drop of both rails from a sign-off run's drop analysis; the
# committed picture is of the BIST run, the peak workload. DROP_MAP_TITLE
# names the run under the maps.
DROP_MAP_RUN   ?= $(SIGNOFF_OUT)
DROP_MAP_TITLE ?= static drop of VDD and VSS at the BIST run
.PHONY: drop-map
drop-map:
	python3 scripts/drop_map.py VDD:$(DROP_MAP_RUN)/ir/VDD.voltage.csv VSS:$(DROP_MAP_RUN)/ir/VSS.voltage.csv \
	  --title "$(DROP_MAP_TITLE)" --out doc/images/$(DESIGN_NAME)_drop_bist.png

# VIEWS FOR INTEGRATION
# The filled GDS, LEF abstract, netlists, the constraints of each mode, and
# Liberty and SPEF at slow, typical and fast. OpenROAD extracts the
# parasitics once, on the database that sign-off reads. The layout tool
# writes the other views, one corner and mode a session.
HANDOFF_DIR      = $(RESULTS_DIR)/handoff
HANDOFF_SESSIONS = func_slow func_typ func_fast shift_slow capture_slow bist_slow
HANDOFF_SPEF     = $(foreach corner,slow typ fast,$(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).spef)
.PHONY: handoff handoff-check

$(HANDOFF_SPEF) &: $(RESULTS_DIR)/final.odb flow/handoff.tcl
	@mkdir -p $(HANDOFF_DIR) $(LOG_DIR)
	HANDOFF_STEP=parasitics TIMING_CORNER=slow HANDOFF_DIR=$(HANDOFF_DIR) STAGE_INPUT=$< \
	  openroad -exit -no_init flow/handoff.tcl > $(LOG_DIR)/handoff_parasitics.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/handoff_parasitics.log; exit 1; }

# The typical corner's libraries serve only the hand-off
handoff: export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                                $(foreach macro,$(SRAM_MACROS),$(call sram_view,$(macro),lib,_typ_1p20V_25C.lib))
handoff: $(RESULTS_DIR)/final.gds $(RESULTS_DIR)/eco.odb $(HANDOFF_SPEF) flow/handoff.tcl
	$(foreach session,$(HANDOFF_SESSIONS),HANDOFF_STEP=views TIMING_MODE=$(firstword $(subst _, ,$(session))) \
	  TIMING_CORNER=$(lastword $(subst _, ,$(session))) HANDOFF_DIR=$(HANDOFF_DIR) \
	  $(call run_layout,flow/handoff.tcl,$(RESULTS_DIR)/eco.odb) && mv $(LOG_DIR)/handoff.log $(LOG_DIR)/handoff_$(session).log;)
	cp $(RESULTS_DIR)/final.gds $(HANDOFF_DIR)/$(DESIGN_NAME).gds
	ls -l $(HANDOFF_DIR)

# Each view read back once in the tool that takes it: GDS and LEF in KLayout
# against the routed DEF's die, the netlist and SPEF in OpenROAD against
# the sign-off run's slack of mode func at slow, and the three timing models
# in the timer on a board netlist of one chip
HANDOFF_CHECK_SDC       ?= constraints/$(DESIGN_NAME)_func.sdc
HANDOFF_SLACK_TOLERANCE ?= 0.005
HANDOFF_PADS             = $(words $(IO_WEST_PINS) $(IO_EAST_PINS) $(IO_NORTH_PINS) $(IO_SOUTH_PINS))
handoff-check:
	@mkdir -p $(LOG_DIR) $(HANDOFF_DIR)/check
	python3 scripts/handoff_layout.py --gds $(HANDOFF_DIR)/$(DESIGN_NAME).gds --lef $(HANDOFF_DIR)/$(DESIGN_NAME).lef \
	  --def $(RESULTS_DIR)/final.def --top $(DESIGN_NAME) --pads $(HANDOFF_PADS)
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CHECK_SDC=$(HANDOFF_CHECK_SDC) SIGNOFF_REPORT=$(SIGNOFF_OUT)/report.json \
	  HANDOFF_SLACK_TOLERANCE=$(HANDOFF_SLACK_TOLERANCE) openroad -no_splash -no_init -exit scripts/handoff_timing.tcl \
	  > $(LOG_DIR)/handoff_timing.log 2>&1; status=$$?; grep '^handoff_timing' $(LOG_DIR)/handoff_timing.log; \
	  [ $$status -eq 0 ] && grep -q '^handoff_timing: PASS$$' $(LOG_DIR)/handoff_timing.log
	rm -f $(HANDOFF_DIR)/check/model_figures.tsv
	for corner in slow typ fast; do \
	  HANDOFF_DIR=$(HANDOFF_DIR) CHECK_DIR=$(HANDOFF_DIR)/check MODEL_CORNER=$$corner sta -no_splash -exit scripts/handoff_model.tcl \
	    > $(LOG_DIR)/handoff_model_$$corner.log 2>&1; status=$$?; grep '^handoff_model' $(LOG_DIR)/handoff_model_$$corner.log; \
	  [ $$status -eq 0 ] && grep -q '^handoff_model: PASS$$' $(LOG_DIR)/handoff_model_$$corner.log || exit 1; \
	done

# The LEF held to another build's, such as the release before, built from
# its own commit in a folder of its own: the same size, pins and pin shapes
HANDOFF_REFERENCE_LEF ?=
.PHONY: handoff-compare
handoff-compare:
	@test -n "$(HANDOFF_REFERENCE_LEF)" || { echo "handoff-compare: HANDOFF_REFERENCE_LEF names no LEF"; exit 1; }
	python3 scripts/compare_lef.py $(HANDOFF_DIR)/$(DESIGN_NAME).lef $(HANDOFF_REFERENCE_LEF)

# PAD ORDER
# The routed layout's pads, edge by edge, held against the interface
# specification. doc/pad_order.rst is the generated table that the
# integration notes include.
.PHONY: pad-order
pad-order: $(RESULTS_DIR)/final.def scripts/pad_order.py
	python3 scripts/pad_order.py $< --lef $(LEF_FILES) --interface doc/interface.rst --pads $(HANDOFF_PADS) \
	  --out doc/pad_order.rst

# CONTINUOUS INTEGRATION
# Synthesis through placement, held to the constraints, the macro and supply
# rules and the floorplan targets, then proved equal to the RTL
ci-flow: ci-checks check-floorplan check-floorplan-turned check-floorplan-refusals equivalence picture

ci-checks: $(RESULTS_DIR)/place.odb
	$(call check_constraint_names,$(LOG_DIR)/place.log)
	$(call run_layout,flow/ci_checks.tcl,$(RESULTS_DIR)/place.odb)
	@tail -1 $(LOG_DIR)/ci_checks.log

LEF_FILES = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)

check-floorplan: $(RESULTS_DIR)/place.odb
	python3 scripts/check_floorplan.py $(RESULTS_DIR)/place.def --lef $(LEF_FILES)

# The check must refuse a layout with one history SRAM turned
check-floorplan-turned: $(RESULTS_DIR)/place.odb
	sed -e '/u_history_sram0.u_macro RM_/s/ FS ;/ N ;/' $(RESULTS_DIR)/place.def > $(RESULTS_DIR)/place_turned.def
	! python3 scripts/check_floorplan.py $(RESULTS_DIR)/place_turned.def --lef $(LEF_FILES)

# The check must refuse a layout that breaks one rule of the north strip:
# the outline, row 4's depth, its top halo or the strip's rows
check-floorplan-refusals: $(RESULTS_DIR)/place.odb
	python3 scripts/floorplan_refusals.py $(RESULTS_DIR)/place.def --lef $(LEF_FILES) --out $(RESULTS_DIR)/refusals

equivalence: $(RESULTS_DIR)/place.odb
	$(call run_equivalence,$(RESULTS_DIR)/place.v,$(realpath $(RESULTS_DIR))/equivalence)

picture: $(RESULTS_DIR)/place.odb
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/picture.py -rd def_file=$(RESULTS_DIR)/place.def \
	  -rd png=$(RESULTS_DIR)/$(DESIGN_NAME)_place.png -rd size=1200 -rd lefs="$(LEF_FILES)"

clean:
	rm -rf $(RESULTS_DIR)

# CONTINUOUS INTEGRATION
# The function checks, the flow through placement with its own checks and the
# equivalence proof, sign-off's early checks on the placed layout, the
# four-state reset check on the RTL and the synthesized netlist, the
# memory command's accept edge in the synthesized netlist, and the wide-line
# spacing check's refusal of a bad GDS.
CI_DIR = build/ci
.PHONY: ci ci-model ci-function ci-early ci-reset

ci: ci-model ci-function ci-flow ci-early ci-reset check-accept-edge check-accept-edge-cleared check-wide-line-spacing-refusal
	@echo "ci: model, function, flow, early, reset, accept edge and wide-line spacing steps passed"

ci-model:
	python3 -m pytest -q -p no:cacheprovider model

ci-function:
	signoff run signoff/$(DESIGN_NAME).toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function

ci-early: $(RESULTS_DIR)/place.odb
	signoff run signoff/$(DESIGN_NAME).toml --early $(RESULTS_DIR)/place.def --out $(CI_DIR)/early

ci-reset: $(RESULTS_DIR)/synth.v
	python3 scripts/four_state_reset.py --simulator "$(FOUR_STATE_SIM)" --netlist $(RESULTS_DIR)/synth.v

# MEMORY COMMAND ACCEPT EDGE
# No register with an asynchronous clear or preset, and no input port, in the
# fan-in of the registers that take a host memory command or of the enable of
# the clock gate that loads its address and data, in function mode
ACCEPT_EDGE_ARGS = --liberty $(LIB_FILES) --loads-only $(IO_BONDPAD_NAME)
.PHONY: check-accept-edge check-accept-edge-cleared check-accept-edge-routed

check-accept-edge: $(RESULTS_DIR)/synth.v
	python3 scripts/check_accept_edge.py $< $(ACCEPT_EDGE_ARGS)

check-accept-edge-routed: $(RESULTS_DIR)/$(CHECK_LAYOUT).odb
	python3 scripts/check_accept_edge.py $(RESULTS_DIR)/$(CHECK_LAYOUT).v $(ACCEPT_EDGE_ARGS)

# The check must refuse a netlist in which bit 0 of the memory address
# register clears asynchronously from rst_n
check-accept-edge-cleared: $(RESULTS_DIR)/synth.v
	perl -0pe 's/(\\u_core\.u_registers\.memory_address\[0\]\S*\s+\([^;]*?\.RESET_B\()[^)]*\)/$${1}rst_n)/' $< \
	  > $(RESULTS_DIR)/synth_cleared.v
	python3 scripts/check_accept_edge.py $(RESULTS_DIR)/synth_cleared.v $(ACCEPT_EDGE_ARGS) > $(LOG_DIR)/accept_edge_cleared.log; \
	  status=$$?; cat $(LOG_DIR)/accept_edge_cleared.log; \
	  [ $$status -ne 0 ] && grep -q 'memory_address\[0\].* from rst_n, reaches host_address$$' $(LOG_DIR)/accept_edge_cleared.log

# MODEL STUDY
# The rate loop on a physical echo, both sweeps, with every loop register
# given. Release 1.3's figures come from the model in that release's mode
# for the cases its own study lacks, and the report sets them side by side.
STUDY_OUT  ?= build/study
STUDY_JOBS ?= 7
STUDY_REGISTERS = --drift-scale 0x1000 --loop-gain 3 --lock-count 4 --lock-tolerance 0x0800 --power-threshold 0x0010 \
                  --recentre-margin 4 --recentre-step 96 --wrap-guard 8 --samples-per-bin 0x040
STUDY_RELEASE_13_CASES = 'falling_*1000_a*' 'falling_static_*' 'falling_end_*' '*_seed11' '*_fast_*' 'disagree_*' \
                         repeat_static_d130_a3000
.PHONY: model-study
model-study:
	python3 model/loop_study.py $(STUDY_REGISTERS) --jobs $(STUDY_JOBS) --out $(STUDY_OUT)/runs20
	python3 model/loop_study.py $(STUDY_REGISTERS) --release 1.3 --jobs $(STUDY_JOBS) --out $(STUDY_OUT)/runs13 $(STUDY_RELEASE_13_CASES)
	python3 model/loop_study.py $(STUDY_REGISTERS) --jobs $(STUDY_JOBS) --out $(STUDY_OUT)/runs20 --report --beside $(STUDY_OUT)/runs13

# SIZE BY UNIT
.PHONY: unit-sizes
unit-sizes: $(RESULTS_DIR)/synth.v
	python3 scripts/unit_sizes.py $<

# README PICTURE
# The committed doc/images/drs_chip_layout.png is the routed layout, made by
# this target.
.PHONY: picture-routed picture-strip
picture-routed: $(RESULTS_DIR)/final.def
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/picture.py -rd def_file=$(RESULTS_DIR)/final.def \
	  -rd png=$(RESULTS_DIR)/$(DESIGN_NAME)_routed.png -rd size=1200 -rd lefs="$(LEF_FILES)"

# The north strip's west part: the SPI pads, their buffers and the SPI logic
# in the strip, row 4's top below (um, die coordinates)
STRIP_WINDOW ?= 365 2240 1500 2460
picture-strip: $(RESULTS_DIR)/final.def
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/picture.py -rd def_file=$(RESULTS_DIR)/final.def \
	  -rd png=$(RESULTS_DIR)/$(DESIGN_NAME)_strip.png -rd size=1200 -rd window="$(STRIP_WINDOW)" -rd lefs="$(LEF_FILES)"

doc-picture: picture-routed picture-strip
	convert $(RESULTS_DIR)/$(DESIGN_NAME)_routed.png -resize 480x480 -colors 64 -set comment "generated by make doc-picture" doc/images/$(DESIGN_NAME)_layout.png
	convert $(RESULTS_DIR)/$(DESIGN_NAME)_strip.png -resize 960x -colors 64 -set comment "generated by make doc-picture" doc/images/$(DESIGN_NAME)_north_strip.png

# LATENCY WITH FOUR COLUMNS
# The specification budgets the latency for four MAC columns, where the chip
# is built with two. The workload run on the RTL with four prints both figures.
LATENCY_BUILD ?= build/latency_four_columns
.PHONY: latency-four-columns
latency-four-columns:
	BUILD=$(LATENCY_BUILD) RUNS=workload DEFINES=-DDRS_COLUMNS=4 tb/run.sh

# FILL COUPLING
# Worst slack of every mode with and without the GDS's metal fill, both
# extracted with the sign-off rules, and setup with the fill's lateral worst
# case on the worst paths. The inputs are checked by the script, so that the
# target never rebuilds the layout.
FILL_COUPLING_OUT     ?= $(RESULTS_DIR)/fill_coupling
FILL_COUPLING_THREADS ?= 3
.PHONY: fill-coupling
fill-coupling:
	python3 scripts/fill_coupling.py --results $(RESULTS_DIR) --out $(FILL_COUPLING_OUT) --design $(DESIGN_NAME) \
	  --threads $(FILL_COUPLING_THREADS)
