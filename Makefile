# ===========================================================================
# Makefile : build, test and sign-off targets of the histogrammer
# ===========================================================================

# Sign-off SDC procedures, which the constraints source outside a sign-off session
export SIGNOFF_SDC_PROCS ?= $(abspath $(dir $(realpath $(shell command -v signoff)))../sdc.tcl)

SHELL   := /bin/bash
SIGNOFF ?= signoff
CORES   ?= 8
PYTHON  ?= python3

# GRADE=125 selects the 125 MHz grade, built from the same sources with its
# own patch into folders of its own.
GRADE ?=
ifeq ($(GRADE),125)
TOP_RELEASE_CONFIG   := signoff/hist_top_125.toml
TOP_RELEASE_DESIGN   := designs/hist_top_125.json
TOP_RELEASE_BUILD    := build/hist_top_125
TOP_RELEASE_ABSTRACT := top-abstract
HANDOFF_TOP          ?= build/signoff/hist_top_125_full
else
TOP_RELEASE_CONFIG   := signoff/hist_top.toml
TOP_RELEASE_DESIGN   := designs/hist_top.json
TOP_RELEASE_BUILD    := build/hist_top
TOP_RELEASE_ABSTRACT := top-abstract
HANDOFF_TOP          ?= build/signoff/hist_top_full
endif
CHAN_RELEASE_CONFIG := signoff/hist_chan$(if $(GRADE),_$(GRADE)).toml
CHAN_RELEASE_BUILD  := build/hist_chan$(if $(GRADE),_$(GRADE))
TOP_ODB      ?= $(TOP_RELEASE_BUILD)/results/6_final.odb
CHAN_ODB     ?= $(CHAN_RELEASE_BUILD)/results/6_final.odb
TOP_RUNS     ?= $(basename $(notdir $(TOP_RELEASE_CONFIG)))
SCAN_TOP_ODB ?= $(TOP_RELEASE_BUILD)/results/6_final.odb
XSIM_ARGS    ?= --design $(TOP_RELEASE_DESIGN) $(if $(GRADE),--work build/own_checks/reset_xsim_$(GRADE))
MASKING_ARGS ?= --design $(TOP_RELEASE_DESIGN) $(if $(GRADE),--work build/own_checks/masking_checks_$(GRADE))

GRADE_MAKE = $(MAKE) --no-print-directory GRADE=125

.PHONY: all test ci ci-release ci-scan grade-verify grade-ci bench verify idle-power-chan idle-power signoff layout-release layout-125 signoff-release signoff-125 handoff handoff-chan handoff-top clean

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

# The grade's checks run beside the release's, each make with its own
# build folders and its share of the cores, after the patched sources that
# both read
CI_RELEASE_CORES ?= 8
CI_GRADE_CORES   ?= 7

ci: grade-src
	$(MAKE) --no-print-directory grade-ci CORES=$(CI_GRADE_CORES) > build/grade-ci.log 2>&1 & grade=$$!; \
	$(MAKE) --no-print-directory ci-release CORES=$(CI_RELEASE_CORES); base=$$?; \
	wait $$grade; grade=$$?; \
	cat build/grade-ci.log; \
	echo "make ci-release: exit $$base, make grade-ci: exit $$grade"; \
	test $$base -eq 0 -a $$grade -eq 0

ci-release: verify model-test reset-xsim masking-checks split-nets-cases scan-guard-cases antenna-strict-cases chan-ci ci-scan top-ci

# The 125 MHz grade: its bench at 8.00 ns and mutants of its own RTL, the
# merger's equivalence with the release's, the bench with the grade's
# encoder interval, and both levels' early checks
grade-verify: grade-src
	$(SIGNOFF) run signoff/hist_top_125.toml --only lock,design,bench,mutants -j $(CORES) --out build/signoff/verify_top_125
	$(SIGNOFF) run signoff/hist_chan_125.toml --only lock,design,bench --out build/signoff/bench_chan_125

grade-ci:
	$(GRADE_MAKE) grade-verify grade-equiv grade-bench chan-ci top-ci

# The grade's checks read its patched sources.
ifneq ($(GRADE),)
reset-xsim masking-checks: grade-src
endif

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
	$(PYTHON) scripts/idle_power.py --level $(TOP_RELEASE_CONFIG) --level $(CHAN_RELEASE_CONFIG):4 \
	  --out build/power --cores $(CORES) $(POWER_ARGS)

# ---------------------------------------------------------------------------
# Sign-off of both levels from a clean checkout
# ---------------------------------------------------------------------------

# Both levels to GDS, the ECOs included, then the sign-off command on each
# level and the project's own checks. It takes hours; -k goes on past a
# failing check so that every miss is reported.
layout-release:
	$(MAKE) --no-print-directory chan-place chan-backend
	$(MAKE) --no-print-directory top-place top-backend

signoff-release:
	$(MAKE) --no-print-directory -k chan-signoff top-signoff handoff reset-xsim scan-shift-top chan-check top-check \
	  flat-timing clock-report hold-area idle-power figures

# The 125 MHz grade in folders of its own, with the same checks. Its top's
# frozen check reads the release's routed top.
layout-125:
	$(GRADE_MAKE) chan-place chan-backend
	$(GRADE_MAKE) top-place top-backend

signoff-125:
	$(GRADE_MAKE) -k chan-signoff top-signoff handoff reset-xsim scan-shift-top chan-check top-check \
	  flat-timing clock-report hold-area idle-power grade-bench grade-equiv masking-checks

# Both grades side by side, each in a make of its own with its log in
# build/: first the layouts, then the sign-off and checks
signoff: grade-src
	mkdir -p build
	$(MAKE) --no-print-directory -j1 layout-release > build/layout-release.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory -j1 layout-125 > build/layout-125.log 2>&1; grade=$$?; \
	wait $$base; base=$$?; \
	echo "make layout-release: exit $$base, make layout-125: exit $$grade"; \
	test $$base -eq 0 -a $$grade -eq 0
	$(MAKE) --no-print-directory -j1 signoff-release > build/signoff-release.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory -j1 signoff-125 > build/signoff-125.log 2>&1; grade=$$?; \
	wait $$base; base=$$?; \
	echo "make signoff-release: exit $$base, make signoff-125: exit $$grade"; \
	test $$base -eq 0 -a $$grade -eq 0

# ---------------------------------------------------------------------------
# Hand-off views for chip integration
# ---------------------------------------------------------------------------

HANDOFF      ?= build/handoff$(if $(GRADE),_$(GRADE))
HANDOFF_WORK ?= build/handoff_work$(if $(GRADE),_$(GRADE))
HANDOFF_JOBS ?= 4
HANDOFF_CHAN ?= build/signoff/hist_chan$(if $(GRADE),_$(GRADE))_full
SPEF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# Routed results and views of each level
HANDOFF_CHAN_RESULTS ?= $(CHAN_RELEASE_BUILD)/results
HANDOFF_CHAN_VIEWS   ?= $(CHAN_RELEASE_BUILD)/views
HANDOFF_TOP_RESULTS  ?= $(TOP_RELEASE_BUILD)/results
HANDOFF_TOP_VIEWS    ?= $(TOP_RELEASE_BUILD)/handoff_views
TOP_LEF              := $(HANDOFF_TOP_VIEWS)/hist_top.lef

# The top's abstract is written again only when its routed database is newer.
$(TOP_LEF): $(HANDOFF_TOP_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory $(TOP_RELEASE_ABSTRACT)

# GDS from each level's routed database, netlist and SPEF by corner from its
# sign-off extraction, abstract LEF and Liberty by corner, and the SDC of
# each mode. The level's folder is emptied first, so a view that a level
# lacks fails the manifest and is never left over from an earlier build.
# The SDC is written without the sign-off procedures, with each port budget
# counting from a named register clock pin, and the level is then timed
# from its hand-off views alone against its sign-off figures.
# $(1) level, $(2) its sign-off run, $(3) its routed results, $(4) its views,
# $(5) its sign-off configuration
define copy_level
	rm -rf $(HANDOFF)/$(1) $(HANDOFF_WORK)/$(1)
	mkdir -p $(HANDOFF)/$(1)
	cp $(3)/6_final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(2)/layout/final.v $(HANDOFF)/$(1)/$(1).v
	for corner in $(SPEF_CORNERS); do \
	  cp $(2)/parasitics/$$corner.spef $(HANDOFF)/$(1)/$(1)_$$corner.spef || exit 1; \
	done
	cp $(4)/$(1).lef $(4)/$(1)_slow.lib $(4)/$(1)_typ.lib $(4)/$(1)_fast.lib $(HANDOFF)/$(1)/
	$(PYTHON) scripts/handoff_sdc.py --config $(5) --signoff $(2) --out $(HANDOFF)/$(1) \
	  --work $(HANDOFF_WORK)/$(1)/sdc --jobs $(HANDOFF_JOBS)
	$(PYTHON) scripts/handoff_sta.py --level $(1) --views $(HANDOFF)/$(1) --chan-views $(HANDOFF)/hist_chan \
	  --signoff $(2) --work $(HANDOFF_WORK)/$(1)/sta --jobs $(HANDOFF_JOBS)
endef

handoff-chan:
	$(call copy_level,hist_chan,$(HANDOFF_CHAN),$(HANDOFF_CHAN_RESULTS),$(HANDOFF_CHAN_VIEWS),$(CHAN_RELEASE_CONFIG))
	cp $(CHAN_BUDGET) $(HANDOFF)/hist_chan/hist_chan_budget.tcl

# The top's timing reads the partition's Liberty from its hand-off folder.
# The clock tree paths of the top's Liberty views are then written from flat
# timing of both levels' hand-off netlists and SPEF at each corner, and
# checked.
handoff-top: $(TOP_LEF)
	$(call copy_level,hist_top,$(HANDOFF_TOP),$(HANDOFF_TOP_RESULTS),$(HANDOFF_TOP_VIEWS),$(TOP_RELEASE_CONFIG))
	$(PYTHON) scripts/handoff_clock_paths.py --write --top-views $(HANDOFF)/hist_top --chan-views $(HANDOFF)/hist_chan \
	  --work $(HANDOFF_WORK)/hist_top/clock_paths --jobs $(HANDOFF_JOBS)

handoff:
	rm -rf $(HANDOFF)
	$(MAKE) --no-print-directory handoff-chan
	$(MAKE) --no-print-directory handoff-top
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF) $(if $(LAYOUT_COMMIT),--layout-commit $(LAYOUT_COMMIT))

clean:
	rm -rf build/*

-include model/model.mk
-include flow/flow.mk
-include flow/top.mk
-include flow/grade.mk
-include tests/tests.mk
-include tests/grade.mk
-include scripts/reports.mk
