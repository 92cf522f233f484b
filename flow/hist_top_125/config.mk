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
# Clock tree
# ---------------------------------------------------------------------------
# The tree builder moves a root gate to the middle of the net it drives
# unless the gate is FIRM. The AXI gate's sinks lie 470 um from the centre,
# so at 300 um it stands among them by the script's rule, and every root
# gate is held where the script puts it.
export TOP_GATE_FAR_SINKS = 300
export TOP_GATES_FIRM     = 1

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# The merger's paths from m_axis_tready missed by 0.32 ns after the tree in
# single-corner timing, while the repair of the flow's two-corner session
# stopped at -0.28 ns on the STATUS read path from the same port, which that
# session times 0.5 ns short because the generated clk_axi mixes the
# corners' latencies. A larger margin keeps repair working on the merger.
export SETUP_SLACK_MARGIN = 0.30

# ---------------------------------------------------------------------------
# Parasitic corners of the ECO
# ---------------------------------------------------------------------------
# The clock balance and the ECO read their extraction with sign-off's
# capacitance factor at each corner, as the partition's do
# (eco/eco_spef.tcl).
export ECO_RC_SCALE = slow 1.12 fast 0.88

# The flow's estimates take sign-off's RC corners, as the partition's do
# (flow/common/rc_corners.tcl).
export LAYER_PARASITICS_FILE = $(GRADE_ROOT)/flow/common/rc_corners.tcl
export RC_CORNER_SCALE       = slow 1.12 typ 1.00 fast 0.88

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------
# The grade is a drop-in for release 1.2, so every signal port is placed
# where release 1.2's routed top has it (constraints/hist_top_125_pins.tcl,
# written by make GRADE=125 top-pins). Placed by the bands alone, 258 of
# the first layout's pins stood elsewhere (runs/grade125_closure.rst,
# section 7).
export TOP_PIN_FILE = $(GRADE_ROOT)/constraints/hist_top_125_pins.tcl
