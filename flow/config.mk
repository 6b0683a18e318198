# DESIGN
export DESIGN_NAME     = drs_chip
export DESIGN_NICKNAME = drs_chip
export PLATFORM        = ihp-sg13g2
export PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/$(PLATFORM)
export KIT_DIR        ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref

export VERILOG_FILES   = rtl/drs_pkg.sv $(filter-out rtl/drs_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export SDC_FILE        = constraints/drs_chip_flow.sdc
export SIGNOFF_SDC_FILES = $(foreach mode,func shift bist capture,constraints/drs_chip_$(mode).sdc)

# LIBRARIES
# The pad and bond-pad views are the flow platform's, which the sign-off also reads.
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
              RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist
sram_view   = $(firstword $(wildcard $(PLATFORM_DIR)/$(2)/$(1)$(3)) $(KIT_DIR)/sg13g2_sram/$(2)/$(1)$(3))

export TECH_LEF        = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF          = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
                         $(foreach macro,$(SRAM_MACROS),$(call sram_view,$(macro),lef,.lef))
export SLOW_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                         $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                         $(foreach macro,$(SRAM_MACROS),$(call sram_view,$(macro),lib,_slow_1p08V_125C.lib))
export FAST_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                         $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                         $(foreach macro,$(SRAM_MACROS),$(call sram_view,$(macro),lib,_fast_1p32V_m55C.lib))
export LIB_FILES       = $(SLOW_LIB_FILES)
export CORNERS         = slow fast
export RCX_RULES       = $(PLATFORM_DIR)/IHP_rcx_patterns.rules
export SETRC_FILE      = $(PLATFORM_DIR)/setRC.tcl

# SYNTHESIS
# Pads are instantiated, never inferred. Scan flops come in by the scan swap,
# delay cells only by hold repair.
export DONT_USE_CELLS  = sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
export SYNTH_ONLY_DONT_USE = sg13g2_sdf* sg13g2_dlygate*
export TIEHI_CELL_AND_PORT = sg13g2_tiehi L_HI
export TIELO_CELL_AND_PORT = sg13g2_tielo L_LO
export MIN_BUF_CELL_AND_PORTS = sg13g2_buf_1 A X
export DONT_BUFFER_PORTS = 1

# FLOORPLAN
# The outline fixed at RTL freeze: the specification derives it from the
# scan-inserted netlist at 53% utilization (cells and macros over the core)
# in a near-square core. The floorplan takes these figures as they are.
# Core 1,999.68 x 1,999.62 um inside the pad ring's depth, die
# 2,730.24 x 2,732.94 um, as lower-left and upper-right corners.
export DIE_AREA  = 0 0 2730.24 2732.94
export CORE_AREA = 365.28 366.66 2364.96 2366.28
export PLACE_SITE      = CoreSite
export IO_LENGTH       = 180
export IO_BONDPAD_SIZE = 70
export IO_BONDPAD_NAME = bondpad_70x70
export IO_SEALRING_OFFSET = 70
export IO_CORE_MARGIN  = 45
# Pad order, south to north on the west and east edges, west to east on the
# north and south edges
export IO_WEST_PINS  = u_pad_adc_sdata_0 u_pad_adc_sdata_1 u_pad_adc_sdata_2 u_pad_adc_sdata_3 \
                       u_pad_adc_bclk u_pad_iovdd_west u_pad_vdd_west u_pad_vss_west u_pad_iovss_west \
                       u_pad_adc_fsync u_pad_adc_sdata_4 u_pad_adc_sdata_5 u_pad_adc_sdata_6 u_pad_adc_sdata_7
export IO_EAST_PINS  = $(foreach bit,0 1 2 3 4 5 6 7,u_pad_out_data_$(bit)) u_pad_out_valid u_pad_out_sync \
                       u_pad_iovdd_east u_pad_vdd_east u_pad_vss_east u_pad_iovss_east u_pad_out_clk \
                       $(foreach bit,8 9 10 11 12 13 14 15,u_pad_out_data_$(bit))
export IO_NORTH_PINS = u_pad_spi_sclk u_pad_spi_cs_n u_pad_vdd_north_0 u_pad_vss_north_0 u_pad_spi_mosi \
                       u_pad_spi_miso u_pad_vdd_north_1 u_pad_vss_north_1 u_pad_lock u_pad_irq
export IO_SOUTH_PINS = u_pad_clk u_pad_rst_n u_pad_test_mode u_pad_scan_en \
                       $(foreach chain,0 1 2 3,u_pad_scan_in_$(chain)) u_pad_vdd_south u_pad_vss_south \
                       u_pad_bist_start $(foreach chain,0 1 2 3,u_pad_scan_out_$(chain)) u_pad_bist_done u_pad_bist_fail
export IO_FILLER_CELLS = sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
                         sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200

# MACROS
# The north row holds two 512x32 and one 512x16 two-port macros with two
# 40 um gaps, 1,853.6 um in all, and sets the core's least width.
export MACRO_PLACE_HALO = 40 40
export MACRO_ROW_WIDTH_MIN = 1860
export MACRO_ROW_GAP    = 40
# Share of the free core height given to the channel between the history
# rows, against the channel under the north row. It keeps channel 3-4 as in
# release 1.0; channel 1-2 gives up the height of the north strip.
export MACRO_CHANNEL_SHARE = 0.355
# The north strip: logic rows of this placeable height (twelve rows) run along
# the whole north core edge above row 4, under the north signal pads. Row 4's
# top edge has no pins, and its halo there is only what the row cut and the
# strip's bottom rail need.
export MACRO_ROW_4_STRIP    = 45.36
export MACRO_ROW_4_TOP_HALO = 2
# Macro rows from south to north, each west to east, by instance name
export MACRO_ROW_1 = u_core.u_history.u_history_sram0.u_macro u_core.u_history.u_history_sram1.u_macro
export MACRO_ROW_2 = u_core.u_history.u_history_sram2.u_macro u_core.u_history.u_history_sram3.u_macro
export MACRO_ROW_3 = u_core.u_sliding_dft.u_bin_sram_even_low.u_macro u_core.u_dechirp.u_replica_sram.u_macro \
                     u_core.u_polyphase_bank.u_coefficient_sram.u_macro
export MACRO_ROW_4 = u_core.u_sliding_dft.u_bin_sram_even_high.u_macro u_core.u_sliding_dft.u_bin_sram_odd_high.u_macro \
                     u_core.u_sliding_dft.u_bin_sram_odd_low.u_macro

# POWER GRID
# Core ring on TopMetal1 and TopMetal2, straps in VDD and VSS pairs; pairs on
# the lines of the supply pads, the rest spread to the pitch
export PDN_RING_WIDTH   = 12
# The ring's lines are wider than 5 um and run the whole core edge, so the
# kit's recommended TopMetal2 space beside wide lines (TM2.bR) sets their gap.
export PDN_RING_SPACING = 5
export PDN_RING_OFFSET  = 6
# The other straps stand close, since the rows' Metal1 rails reach the grid
# only at the TopMetal1 straps and carry little current themselves
export PDN_STRAP_WIDTH  = 10
# The coarse straps on the lines of the supply pads carry the current of a
# whole side and are three times as wide as the others
export PDN_FEED_STRAP_WIDTH = 30
export PDN_STRAP_SPACING = 5
export PDN_STRAP_PITCH  = 50
# Cuts of each Metal1 to TopMetal1 stack along the rail; the rails draw little
# current, and wider stacks close routing tracks on Metal2 to Metal5
export PDN_RAIL_VIA_COLUMNS = 4
export PDN_FEED_PADS_EW = u_pad_vdd_west u_pad_vss_west u_pad_vdd_east u_pad_vss_east
export PDN_FEED_PADS_NS = u_pad_vdd_south u_pad_vss_south u_pad_vdd_north_0 u_pad_vss_north_0 \
                          u_pad_vdd_north_1 u_pad_vss_north_1
export PDN_SRAM_STRAP_WIDTH = 4
export PDN_SRAM_STRAP_PITCH = 40

# SCAN
export SCAN_CHAINS      = 4
export SCAN_FLOP_MAP    = sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 \
                          sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2

# PLACEMENT
export PLACE_DENSITY    = 0.62
# Side of the regions that keep capture, output and SPI near their pads
export PLACE_REGION_DEPTH = 320
# The first cell of each north signal pad, in the north strip under the pad:
# a buffer behind each input pad, the strongest for spi_cs_n, the SPI logic's
# asynchronous reset, and a buffer before each output pad
export STRIP_INPUT_PADS  = u_pad_spi_sclk u_pad_spi_cs_n u_pad_spi_mosi
export STRIP_OUTPUT_PADS = u_pad_spi_miso u_pad_lock u_pad_irq
export STRIP_INPUT_CELL  = sg13g2_buf_16
export STRIP_OUTPUT_CELL = sg13g2_buf_4
# rst_n, the chip's asynchronous reset, gets the same buffer at its pad
export RESET_INPUT_PADS  = u_pad_rst_n
# The pad nets of the asynchronous resets and their buffered nets keep a
# free track on each side
export SPACED_INPUT_PADS = u_pad_spi_cs_n u_pad_rst_n
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = Metal5
# Setup slack kept in hand before routing, for what extraction takes and for
# the routed tree's skew between branches that part at its root
export SETUP_SLACK_MARGIN = 0.4
export HOLD_SLACK_MARGIN  = 0.1

# CLOCK TREE
# A buffered trunk from the clock pad runs north in the west strip to the
# middle of channel 1-2 and east along it to the core's centre line, where
# the tree builder takes over.
export CTS_TRUNK_CELL    = sg13g2_buf_16
export CTS_TRUNK_SPACING = 250
export CTS_BUF_LIST      = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
# The buffer of the tree's inner levels; the leaf clusters' buffers come
# from CTS_BUF_LIST
export CTS_TREE_BUF     = sg13g2_buf_16
# The SPI clock mux, whose branch loses its chained buffers after the tree
export SPI_CLOCK_MUX    = u_core.u_clock_reset.u_spi_clock_mux
export CTS_CLUSTER_SIZE  = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_MAX_SKEW      = 0.3
# Each clock gate is copied to drive at most this many registers. Smaller
# groups made the gates' clock pins earlier still, not later.
export CLOCK_GATE_CELL   = sg13g2_slgcp_1
export CLOCK_GATE_FANOUT = 8
# A copy's registers lie within this span in x and in y (um), so that one
# leaf buffer of the tree drives them all
export CLOCK_GATE_SPAN ?= 40
# The buffers below each gate move above it, added a round at a time while
# the gate's registers come early by more than half a step (ns)
export CLOCK_BALANCE_CELL   = sg13g2_buf_1
export CLOCK_BALANCE_STEP   ?= 0.08
export CLOCK_BALANCE_ROUNDS ?= 8
# Gated registers are aimed at the latest gated branch itself. With a window
# of 0.1 ns the routed tree of release 2.0 left the rate loop's gates 0.603
# ns ahead of the latest register, over the skew limit.
export CLOCK_BALANCE_WINDOW ?= 0.0
# A gate drives at most this many registers itself, and more through one
# leaf buffer
export CLOCK_BALANCE_DIRECT ?= 2
export CLOCK_BALANCE_LEAF_CELL = sg13g2_buf_4
export CTS_MODES         = shift capture

# ROUTING
# Metal1 carries the rails and the cells' own wiring and is kept for short
# hops; crowding Metal2 slows the router most
export ROUTING_LAYER_ADJUSTMENTS = Metal1 0.8 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ECO
# Margins on the Liberty limits cover sign-off's slow extraction, about 11%
# above the router's. Hold is mended only where it is short.
export ECO_SLEW_MARGIN = 15
export ECO_CAP_MARGIN  = 15
export ECO_HOLD_MARGIN = 0.03
# The SRAM views' limit on their outputs, in pF, and the buffer for a long one
export SRAM_OUTPUT_MAX_CAP = 0.064
export ECO_SRAM_BUFFER = sg13g2_buf_4

# GDS
export GDS_FILES = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/sg13g2_io.gds \
                   $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
                   $(foreach macro,$(SRAM_MACROS),$(call sram_view,$(macro),gds,.gds))
export GDS_LAYER_MAP = $(PLATFORM_DIR)/sg13g2.map
export KLAYOUT_TECH_FILE = $(PLATFORM_DIR)/sg13g2.lyt
export KIT_KLAYOUT_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
# The kit's SRAM views name placeholder cells that have no layout
export GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
# The kit's fill of Activ and poly had not ended after half an hour on a die
# of this size, and its metal fill left the windows over the macro rows under
# 25%, so it fills the top metals alone. flow/fill.py fills the rest in tiles
# of FILL_TILE um.
export FILL_ARGS    = -rd no_activ -rd no_metal
export FILL_THREADS = 4
export FILL_TILE    = 200
# The GDS carries no write time, so that a rebuild repeats its hash
export GDS_WRITE_TIME = 0

export NUM_CORES ?= 8
