# ===========================================================================
# config.mk : ORFS settings for the top level, 125 MHz grade
# ===========================================================================

GRADE_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
GRADE_SRC  := $(GRADE_ROOT)/build/grade125/src

include $(GRADE_ROOT)/flow/hist_top/config.mk

# Release 1.2 sources (the frozen RTL with ECO 1's patch) and the grade's patch
export VERILOG_FILES = $(GRADE_SRC)/rtl/hist_pkg.sv \
                       $(sort $(wildcard $(GRADE_SRC)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(GRADE_SRC)/rtl/chan/*.sv)) \
                       $(sort $(wildcard $(GRADE_SRC)/rtl/top/*.sv))

export SDC_FILE = $(GRADE_ROOT)/constraints/hist_top_125.sdc
export TOP_SDC  = $(SDC_FILE)

export ABC_CLOCK_PERIOD_IN_PS = 8000

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# The merger's paths from m_axis_tready missed by 0.32 ns after the tree in
# single-corner timing, while the repair of the flow's two-corner session
# stopped at -0.28 ns on the STATUS read path from the same port, which that
# session times 0.5 ns short because the generated clk_axi mixes the
# corners' latencies. A larger margin keeps repair working on the merger.
export SETUP_SLACK_MARGIN = 0.30

# The ECO buffers one-size gates on near-critical paths from 0.25 ns of
# transition (eco/slow_drivers.tcl): sign-off read the three paths from
# m_axis_tready 0.010 to 0.032 ns short, each through an sg13g2_a22oi_1 at
# 0.31 to 0.52 ns, which neither sizing nor the 40 fF rule reaches.
export ECO_WEAK_TRANSITION = 0.25

# The flow's estimates take sign-off's RC corners, as the partition's do
# (flow/common/rc_corners.tcl).
export LAYER_PARASITICS_FILE = $(GRADE_ROOT)/flow/common/rc_corners.tcl
export RC_CORNER_SCALE       = slow 1.12 typ 1.00 fast 0.88
