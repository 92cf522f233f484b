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

# ---------------------------------------------------------------------------
# ECO on the routed partition
# ---------------------------------------------------------------------------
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


# ---------------------------------------------------------------------------
# Parasitic corners of the ECO
# ---------------------------------------------------------------------------
# The ECO reads its extraction at the slow corner with 1.12 times the
# capacitance and at the fast one with 0.88 times, as sign-off does
# (eco/eco_spef.tcl). With one nominal SPEF for both, the ECO read the
# routed partition's worst path 0.47 ns short of sign-off (-0.21 against
# -0.69 ns), and its repair left it at -1.12 ns in sign-off
# (runs/grade125_closure.rst, section 5).
export ECO_RC_SCALE = slow 1.12 fast 0.88

# The flow's estimates take sign-off's RC corners too: the platform's wire
# RC, with the capacitance at 1.12 times at the slow corner and 0.88 times
# at the fast one, and the nominal values at the typical one, which the
# views are also written at (flow/common/rc_corners.tcl).
export LAYER_PARASITICS_FILE = $(GRADE_ROOT)/flow/common/rc_corners.tcl
export RC_CORNER_SCALE       = slow 1.12 typ 1.00 fast 0.88
