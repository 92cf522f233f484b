# ===========================================================================
# config.mk : ORFS settings for the partition, 125 MHz grade
# ===========================================================================

GRADE_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
GRADE_SRC  := $(GRADE_ROOT)/build/grade125/src

# Release 1.2 sources (the frozen RTL with ECO 1's patch) and the grade's patch
CHAN_RTL = $(GRADE_SRC)/rtl/hist_pkg.sv \
           $(GRADE_SRC)/rtl/common/clock_gate.sv \
           $(GRADE_SRC)/rtl/common/sram_2p_512x32.sv \
           $(sort $(wildcard $(GRADE_SRC)/rtl/chan/*.sv))

include $(GRADE_ROOT)/flow/hist_chan/config.mk

export SDC_FILE = $(GRADE_ROOT)/constraints/hist_chan_125.sdc
export CHAN_SDC = $(SDC_FILE)

export ABC_CLOCK_PERIOD_IN_PS = 8000

# The budget file carries the port budgets as well as the clock latency.
export CHAN_BUDGET_PORTS = 1

# ---------------------------------------------------------------------------
# ECO on the routed partition
# ---------------------------------------------------------------------------
# The ECO repaired hold to 0.05 ns in the flow's extraction, which left the
# bank SRAM address inputs 0.031 ns at the fast corner in sign-off. Those
# inputs have over 2 ns of setup slack, so the grade repairs to 0.10 ns.
export CHAN_ECO_HOLD_MARGIN = 0.10

# The ECO's first routing reached 72 violations by its 13th pass and kept
# them to the 16th. It stops after 20 passes, and the nets that the
# router's report names are then taken up and routed again.
export ECO_ROUTE_END_ITERATION = 20

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
# Bank cells that placement repair left outside their channel are moved
# back into it before legalization (flow/hist_chan/region_release.tcl).
export CHAN_BANK_STRAYS = 1
