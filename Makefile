# ===========================================================================
# Makefile : build, test and sign-off targets of the histogrammer
# ===========================================================================

# Sign-off SDC procedures, which the constraints source outside a sign-off session
export SIGNOFF_SDC_PROCS ?= $(abspath $(dir $(realpath $(shell command -v signoff)))../sdc.tcl)

SHELL   := /bin/bash
SIGNOFF ?= signoff
CORES   ?= 8
PYTHON  ?= python3

.PHONY: all test ci ci-scan bench verify idle-power-chan idle-power signoff handoff clean

all: test

# ---------------------------------------------------------------------------
# Function
# ---------------------------------------------------------------------------

# The partition is tested where it stands, by the top's bench.
bench:
	$(SIGNOFF) run signoff/hist_top.toml --only lock,design,bench --out build/signoff/bench_top
	$(SIGNOFF) run signoff/hist_chan.toml --only lock,design,bench --out build/signoff/bench_chan

verify:
	$(SIGNOFF) run signoff/hist_top.toml --only lock,design,bench,coverage,mutants -j $(CORES) --out build/signoff/verify_top
	$(SIGNOFF) run signoff/hist_chan.toml --only lock,design,bench --out build/signoff/bench_chan

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

test: ci

ci: verify model-test reset-xsim masking-checks split-nets-cases chan-ci ci-scan top-ci

# Scan chains of the placed partition
ci-scan: chan-ci
	$(MAKE) --no-print-directory scan-shift SCAN_ODB=build/hist_chan/results/3_place.odb

# ---------------------------------------------------------------------------
# Idle against full-load power, from sign-off power runs of the final netlist
# ---------------------------------------------------------------------------

# A level's own cells are its power less its macros, so the whole block is
# the top's own cells and four partitions' cells.
idle-power-chan:
	$(PYTHON) scripts/idle_power.py --level signoff/hist_chan.toml --out build/power --cores $(CORES) $(POWER_ARGS)

idle-power:
	$(PYTHON) scripts/idle_power.py --level signoff/hist_top.toml --level signoff/hist_chan.toml:4 \
	  --out build/power --cores $(CORES) $(POWER_ARGS)

# ---------------------------------------------------------------------------
# Sign-off of both levels from a clean checkout
# ---------------------------------------------------------------------------

# Both levels to GDS, the partition's ECO included, then the sign-off command
# on each level and the project's own checks. It takes hours; -k goes on past
# a failing check so that every miss is reported.
signoff:
	$(MAKE) --no-print-directory chan-place chan-backend
	$(MAKE) --no-print-directory top-place top-backend
	$(MAKE) --no-print-directory -k chan-signoff top-signoff reset-xsim scan-shift-top \
	  flat-timing clock-report hold-area idle-power

# ---------------------------------------------------------------------------
# Hand-off views for chip integration
# ---------------------------------------------------------------------------

HANDOFF := build/handoff

# GDS, netlist and SPEF of each level from its routed database and sign-off
# extraction, each level's abstract LEF and Liberty by corner, and the SDC
# of each level and mode.
handoff: top-abstract
	mkdir -p $(HANDOFF)/hist_chan $(HANDOFF)/hist_top
	cp build/hist_chan/results/6_final.gds $(HANDOFF)/hist_chan/hist_chan.gds
	cp build/signoff/hist_chan_full/layout/final.v $(HANDOFF)/hist_chan/hist_chan.v
	cp build/signoff/hist_chan_full/parasitics/*.spef $(HANDOFF)/hist_chan/
	cp build/hist_chan/views/hist_chan.lef build/hist_chan/views/hist_chan_*.lib $(HANDOFF)/hist_chan/
	cp constraints/hist_chan.sdc constraints/hist_chan_shift.sdc constraints/hist_chan_budget.tcl $(HANDOFF)/hist_chan/
	cp build/hist_top/results/6_final.gds $(HANDOFF)/hist_top/hist_top.gds
	cp build/signoff/hist_top_full/layout/final.v $(HANDOFF)/hist_top/hist_top.v
	cp build/signoff/hist_top_full/parasitics/*.spef $(HANDOFF)/hist_top/
	cp build/hist_top/handoff_views/hist_top.lef build/hist_top/handoff_views/hist_top_*.lib $(HANDOFF)/hist_top/
	cp constraints/hist_top.sdc constraints/hist_top_shift.sdc $(HANDOFF)/hist_top/

clean:
	rm -rf build/*

-include model/model.mk
-include flow/flow.mk
-include flow/top.mk
-include tests/tests.mk
-include scripts/reports.mk
