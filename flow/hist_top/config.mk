# ===========================================================================
# config.mk : ORFS settings for the histogrammer top level
# ===========================================================================

TOP_ROOT   := $(abspath $(dir $(DESIGN_CONFIG))/../..)
TOP_FLOW   := $(TOP_ROOT)/flow/hist_top
SRAM_VIEWS  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FIFO_SRAM   = RM_IHPSG13_2P_512x32_c2_bm_bist
TABLE_SRAM  = RM_IHPSG13_1P_256x32_c2_bm_bist

# The partition's views and GDS come from its own flow. Until its placement
# has written them, top.mk derives views from the planned outline and budget.
CHAN_VIEWS  ?= $(TOP_ROOT)/build/hist_chan/views
CHAN_GDS    ?= $(TOP_ROOT)/build/hist_chan/results/6_final.gds

export DESIGN_NAME     = hist_top
export DESIGN_NICKNAME = hist_top
export PLATFORM        = ihp-sg13g2

# ---------------------------------------------------------------------------
# Sources and views
# ---------------------------------------------------------------------------
export VERILOG_FILES = $(TOP_ROOT)/rtl/hist_pkg.sv \
                       $(wildcard $(TOP_ROOT)/rtl/common/*.sv) \
                       $(wildcard $(TOP_ROOT)/rtl/chan/*.sv) \
                       $(wildcard $(TOP_ROOT)/rtl/top/*.sv)
export SDC_FILE      = $(TOP_ROOT)/constraints/hist_top.sdc

# The partition is a hardened macro. Its RTL is parsed for the port list
# and never elaborated.
export SYNTH_BLACKBOXES = hist_chan

export ADDITIONAL_LEFS      = $(SRAM_VIEWS)/lef/$(FIFO_SRAM).lef \
                              $(SRAM_VIEWS)/lef/$(TABLE_SRAM).lef \
                              $(CHAN_VIEWS)/hist_chan.lef
export ADDITIONAL_GDS       = $(SRAM_VIEWS)/gds/$(FIFO_SRAM).gds \
                              $(SRAM_VIEWS)/gds/$(TABLE_SRAM).gds \
                              $(CHAN_GDS)
export ADDITIONAL_LIBS      = $(SRAM_VIEWS)/lib/$(FIFO_SRAM)_slow_1p08V_125C.lib \
                              $(SRAM_VIEWS)/lib/$(TABLE_SRAM)_slow_1p08V_125C.lib \
                              $(CHAN_VIEWS)/hist_chan_slow.lib
export ADDITIONAL_SLOW_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/lib/$(FIFO_SRAM)_fast_1p32V_m55C.lib \
                              $(SRAM_VIEWS)/lib/$(TABLE_SRAM)_fast_1p32V_m55C.lib \
                              $(CHAN_VIEWS)/hist_chan_fast.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_VIEWS)/lib/$(FIFO_SRAM)_typ_1p20V_25C.lib \
                              $(SRAM_VIEWS)/lib/$(TABLE_SRAM)_typ_1p20V_25C.lib \
                              $(CHAN_VIEWS)/hist_chan_typ.lib

# Synthesis and placement repair work at the slow corner, hold at both.
export CORNERS   = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS  = 8700
export ABC_AREA                = 1
export REMOVE_ABC_BUFFERS      = 1

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# Partitions 2 x 2 around a spine of 95 rows, with a channel of 42 sites
# between left and right and a 10 um margin at the die edge. The channel is
# the narrowest on the site grid that holds the pair of TopMetal1 channel
# straps 4 um clear of each partition (4 + 4 + 4 + 4 + 4 = 20 um). The
# spine is the row multiple nearest the 360 um that the point FIFO sets.
#   width  10 + 1,294.08 + 20.16 + 1,294.08 + 10 = 2,628.32 um
#   height 10 + 865.62 + 359.10 + 865.62 + 10    = 2,110.34 um
# The core starts at the partitions' outer corners, so that the spine rows
# begin on the lower partitions' top edge. The site grid moves its west edge
# to 10.08 um.
export DIE_AREA  = 0 0 2628.32 2110.34
export CORE_AREA = 10.00 10.00 2618.32 2100.34

export MAKE_TRACKS       = $(TOP_ROOT)/flow/common/make_tracks.tcl
export FASTROUTE_TCL     = $(TOP_ROOT)/flow/common/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

export POST_FLOORPLAN_TCL  = $(TOP_FLOW)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macro_place.tcl
export TAPCELL_TCL         = $(TOP_FLOW)/rows.tcl
export PDN_TCL             = $(TOP_FLOW)/pdn.tcl

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
export PRE_IO_PLACEMENT_TCL          = $(TOP_FLOW)/pin_constraints.tcl
export TOP_PIN_FILE                  = $(TOP_ROOT)/constraints/hist_top_pins.tcl
export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(TOP_FLOW)/port_regions.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_ROOT)/flow/common/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(TOP_FLOW)/reset_tree.tcl
export PRE_RESIZE_TCL                = $(TOP_ROOT)/flow/hist_chan/region_release.tcl
export POST_DETAIL_PLACE_TCL         = $(TOP_FLOW)/supply_connect.tcl
export IO_PLACER_H                   = Metal3 Metal5
export IO_PLACER_V                   = Metal2 Metal4
export PLACE_PINS_ARGS               = -min_distance 3.36
export PLACE_DENSITY                 = 0.55
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export SKIP_REPORT_METRICS           = 1

# Scan chains 8 (south half) and 9 (north half) of the spine, both from the
# pins on the west edge
export SCAN_CHAINS     = 8 9
export SCAN_SPLIT_AXIS = y
export SCAN_PIN_EDGE   = west

# Reset ports whose synchronizer first stages no chain may end on
export SCAN_RESET_PORTS = rst_n rst_axi_n

# Spare gates for metal-only ECOs, about 1% of the routed top's own cells
export SPARE_GROUPS = 16

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# Sign-off extracts its slow corner with more capacitance than the flow's
# extraction, and the partition's first routed run missed hold and load
# limits by that much at zero margin, so the top repairs with margins too.
# At 0.08 ns, hold read +0.06 ns at global route and -0.06 ns extracted.
export HOLD_SLACK_MARGIN  = 0.12
export SETUP_SLACK_MARGIN = 0.10
export TNS_END_PERCENT    = 100
export CAP_MARGIN         = 20
export SLEW_MARGIN        = 20

# The clock balance and the ECO read their extraction with sign-off's
# capacitance factor at each corner (eco/eco_spef.tcl). At the nominal
# factor, release 1.4's top ECO read +0.127 ns where sign-off read -0.121.
export ECO_RC_SCALE = slow 1.12 fast 0.88

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# The root gates, the free branch buffer and the partition branch buffers
# are placed at the die centre before the tree is built, except the AXI and
# calibration table gates, which stand among their sinks. The trunk from the
# west port carries sg13g2_buf_16 stages 340 um apart. Leaf clusters keep
# the kit's fanout limit of 8. The builder's own latency balance is turned
# off: it took the root gates for zero-latency sinks and put 24 buffers
# ahead of the AXI gate, which made clk_axi 1.9 ns late. The branches are
# balanced afterwards against the partition budget instead.
export PRE_CTS_TCL = $(TOP_FLOW)/clock_setup.tcl
export CTS_ARGS    = -sink_clustering_enable -repair_clock_nets \
                     -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
                     -distance_between_buffers 340 -root_buf sg13g2_buf_16 \
                     -buf_list {sg13g2_buf_16 sg13g2_buf_4 sg13g2_buf_2} \
                     -apply_ndr none -no_insertion_delay

# The branches are balanced to the partition budget and repaired in
# POST_CTS_TCL, after the constraints are read again on the built tree.
# SDC_FILE is unset by then, so TOP_SDC passes the path.
TOP_CHAN_BUDGET ?= $(TOP_ROOT)/constraints/hist_chan_budget.tcl
export TOP_CHAN_BUDGET
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW)/cts_repair.tcl
export TOP_SDC                = $(TOP_ROOT)/constraints/hist_top.sdc

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route_setup.tcl

# Plain fill only: the kit's decap cells break Metal1 spacing (M1.b).
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
