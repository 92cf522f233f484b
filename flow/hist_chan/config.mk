# ===========================================================================
# config.mk : ORFS settings for the histogram partition
# ===========================================================================

CHAN_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
CHAN_FLOW := $(CHAN_ROOT)/flow/hist_chan
SRAM       = RM_IHPSG13_2P_512x32_c2_bm_bist

include $(CHAN_ROOT)/flow/common/config.mk

export DESIGN_NAME     = hist_chan
export DESIGN_NICKNAME = hist_chan

# ---------------------------------------------------------------------------
# Sources and views
# ---------------------------------------------------------------------------
CHAN_RTL ?= $(CHAN_ROOT)/rtl/hist_pkg.sv \
            $(CHAN_ROOT)/rtl/common/clock_gate.sv \
            $(CHAN_ROOT)/rtl/common/sram_2p_512x32.sv \
            $(wildcard $(CHAN_ROOT)/rtl/chan/*.sv)
export VERILOG_FILES = $(CHAN_RTL)
export SDC_FILE      = $(CHAN_ROOT)/constraints/hist_chan.sdc

# The budget file carries the port budgets as well as the clock latency.
export CHAN_BUDGET_PORTS = 1

export ADDITIONAL_LEFS      = $(SRAM_VIEWS)/lef/$(SRAM).lef
export ADDITIONAL_GDS       = $(SRAM_VIEWS)/gds/$(SRAM).gds
export ADDITIONAL_LIBS      = $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_VIEWS)/lib/$(SRAM)_typ_1p20V_25C.lib

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# 3:2 landscape outline for 52% utilization outside the SRAMs and their
# halos: 228,500 um2 of cells after scan replacement over 437,000 um2 free.
# The core is 2,676 sites by 225 rows.
export DIE_AREA  = 0 0 1294.08 865.62
export CORE_AREA = 4.80 7.56 1289.28 858.06

export MAX_ROUTING_LAYER = Metal5

# Scan flops replace plain flops ahead of the grid: scan_replace fails on
# this kit once the grid exists.
export POST_FLOORPLAN_TCL  = $(CHAN_FLOW)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(CHAN_FLOW)/macro_place.tcl
export TAPCELL_TCL         = $(CHAN_FLOW)/rows.tcl
export PDN_TCL             = $(CHAN_FLOW)/pdn.tcl

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(CHAN_ROOT)/flow/common/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(CHAN_FLOW)/tie_place.tcl
export PRE_IO_PLACEMENT_TCL          = $(CHAN_FLOW)/pin_constraints.tcl
export PRE_DETAIL_PLACE_TCL          = $(CHAN_FLOW)/region_release.tcl
export POST_DETAIL_PLACE_TCL         = $(CHAN_FLOW)/supply_connect.tcl
export IO_PLACER_H                   = Metal3
export PLACE_DENSITY                 = 0.60

# Spare gates for metal-only ECOs, about 1% of the routed partition's cells
export SPARE_GROUPS = 20

# Scan chains 0 (west half) and 1 (east half), both from the pin span at
# the east end of the south edge
export SCAN_CHAINS     = 0 1
export SCAN_SPLIT_AXIS = x
export SCAN_PIN_EDGE   = east

# Placement check: the four bank SRAMs inside the core
export CHECK_MACROS   = $(SRAM) 4
export CHECK_BOUNDARY = core

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# Sign-off extracts its slow corner with 1.12 times the nominal capacitance
# of the flow's extraction. Repaired to zero margin, the first routed
# partition missed setup by 0.21 ns, hold at the SRAM inputs by 0.08 ns and
# the SRAM outputs' load limit by 14%, so the repairs keep margins. Larger
# hold margins (0.15 ns with 40% load, 0.22 ns) stopped global routing in
# the repair after antenna insertion (GRT-0232).
export HOLD_SLACK_MARGIN  = 0.12
export SETUP_SLACK_MARGIN = 0.15
export TNS_END_PERCENT    = 100
export CAP_MARGIN         = 20
export SLEW_MARGIN        = 20

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# The kit's fanout limit of 8 binds the tree too, so a leaf cluster holds at
# most 8 sinks. Two thirds of the flops crowd the south strip, where short
# buffer spacing and small clusters left long unbuffered wires from the last
# branch points to the leaves and 0.38 ns of spread at the slow corner.
# Buffers 200 um apart and clusters up to 100 um across gave 0.25 ns.
export CTS_CLUSTER_SIZE     = 8
export CTS_CLUSTER_DIAMETER = 100
export CTS_BUF_DISTANCE     = 200

# SDC_FILE is unset by the time POST_CTS_TCL runs, so CHAN_SDC passes the
# path.
export POST_CTS_TCL = $(CHAN_FLOW)/cts_repair.tcl
export CHAN_SDC     = $(SDC_FILE)

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL  = $(CHAN_FLOW)/route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(CHAN_FLOW)/grt_repair.tcl
