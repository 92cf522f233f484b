# ===========================================================================
# flow.mk : partition implementation targets
# ===========================================================================

# Sign-off SDC procedures, which the constraints source outside a sign-off session
export SIGNOFF_SDC_PROCS ?= $(abspath $(dir $(realpath $(shell command -v signoff)))../sdc.tcl)

# GRADE=125 selects the 125 MHz grade, with its own configuration, build
# folder, constraints and sign-off; unset, the targets build release 1.2.
GRADE       ?=
CHAN_LEVEL  := hist_chan$(if $(GRADE),_$(GRADE))
CHAN_BUILD  := $(abspath build/$(CHAN_LEVEL))
CHAN_CONFIG := $(abspath flow/$(CHAN_LEVEL)/config.mk)
CHAN_BUDGET := constraints/$(CHAN_LEVEL)_budget.tcl
CHAN_CORES  ?= 6
# The grade's partition ECO routes over 700 nets again, so it takes more
# threads than the stages before it.
CHAN_ECO_CORES ?= $(if $(GRADE),12,$(CHAN_CORES))

# The flow in a work folder of its own: $(1)
chan_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CHAN_CONFIG) \
  WORK_HOME=$(1) \
  RESULTS_DIR=$(1)/results \
  LOG_DIR=$(1)/logs \
  REPORTS_DIR=$(1)/reports \
  OBJECTS_DIR=$(CHAN_BUILD)/objects \
  NUM_CORES=$(or $(2),$(CHAN_CORES))
CHAN_ORFS = $(call chan_orfs,$(CHAN_BUILD))

.PHONY: chan-synth chan-floorplan chan-place chan-place-check chan-check chan-timing chan-early chan-ci chan-clean
.PHONY: chan-cts chan-report chan-budget chan-grt chan-route chan-final chan-leaves chan-eco chan-eco-again chan-views chan-image chan-backend chan-signoff

# ---------------------------------------------------------------------------
# Implementation
# ---------------------------------------------------------------------------
# The grade synthesizes the release 1.2 sources, patched by ECO 1.
chan-synth: $(if $(GRADE),grade-src)
	$(CHAN_ORFS) synth

chan-floorplan: chan-synth
	$(CHAN_ORFS) floorplan

chan-place: chan-floorplan
	$(CHAN_ORFS) place
	$(MAKE) --no-print-directory chan-place-check

# Each later stage starts from the database that the stage before it saved,
# so that a changed setting reruns only its own stage and those after it.
chan-cts:
	$(CHAN_ORFS) do-cts
	$(MAKE) --no-print-directory chan-budget

chan-grt:
	$(CHAN_ORFS) do-5_1_grt

chan-route:
	$(CHAN_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

chan-final:
	$(CHAN_ORFS) do-finish
	$(CHAN_ORFS) do-gds
	$(MAKE) --no-print-directory chan-budget CHAN_BUDGET_STAGE=6_final

chan-backend: chan-cts chan-grt chan-route chan-final chan-leaves chan-eco chan-views

# ---------------------------------------------------------------------------
# Late clock leaves on the routed partition
# ---------------------------------------------------------------------------
# Leaf buffers whose sinks arrive late because the tree builder hung them on
# a far driver are moved to a nearer sibling of that driver, on a copy of
# the routed and filled database of chan-final, in a folder of its own
# (eco/hist_chan_leaves.tcl). The ECO then starts from that copy.
CHAN_LEAVES := $(CHAN_BUILD)/leaves

CHAN_LEAVES_ORFS = $(call chan_orfs,$(CHAN_LEAVES))

chan-leaves:
	rm -rf $(CHAN_LEAVES)/results $(CHAN_LEAVES)/logs
	mkdir -p $(CHAN_LEAVES)/results
	cp $(CHAN_BUILD)/results/6_1_fill.odb $(CHAN_BUILD)/results/6_1_fill.sdc $(CHAN_LEAVES)/results/
	$(CHAN_LEAVES_ORFS) run RUN_SCRIPT=$(abspath eco/eco_extract.tcl) \
	  RUN_LOG_NAME_STEM=6_0_leaves_extract ECO_RESULTS=$(CHAN_LEAVES)/results
	$(CHAN_LEAVES_ORFS) run RUN_SCRIPT=$(abspath eco/hist_chan_leaves.tcl) \
	  RUN_LOG_NAME_STEM=6_0_leaves ECO_RESULTS=$(CHAN_LEAVES)/results
	$(CHAN_LEAVES_ORFS) run RUN_SCRIPT=$(abspath eco/eco_route.tcl) \
	  RUN_LOG_NAME_STEM=6_0_leaves_route ECO_RESULTS=$(CHAN_LEAVES)/results

# ---------------------------------------------------------------------------
# ECO on the routed partition
# ---------------------------------------------------------------------------
# The ECO repairs hold and electrical misses on the database of chan-leaves,
# which it leaves as it is, and routes the changes. Its report and GDS are
# made in a folder of their own, and its results then replace 6_final.* of
# the partition's build, which the views, the budget and sign-off read.
CHAN_ECO := $(CHAN_BUILD)/eco

CHAN_ECO_ORFS = $(call chan_orfs,$(CHAN_ECO))

# $(1) ORFS command, $(2) its ECO twin, $(3) build folder, $(4) ECO folder,
# $(5) the level's edits, $(6) folder for 6_final.* when not $(3)
define run_eco
	rm -rf $(4)/results
	$(1) run RUN_SCRIPT=$(abspath eco/eco_extract.tcl) \
	  RUN_LOG_NAME_STEM=6_1_eco_extract ECO_RESULTS=$(4)/results
	$(1) run RUN_SCRIPT=$(abspath $(5)) \
	  RUN_LOG_NAME_STEM=6_1_eco ECO_RESULTS=$(4)/results
	$(1) run RUN_SCRIPT=$(abspath eco/eco_route.tcl) \
	  RUN_LOG_NAME_STEM=6_1_eco_route ECO_RESULTS=$(4)/results
	cp $(3)/results/6_1_fill.sdc $(4)/results/6_1_fill.sdc
	cp $(3)/results/6_1_fill.sdc $(4)/results/6_final.sdc
	$(2) do-6_report do-gds
	for view in odb def v spef sdc gds; do \
	  cp $(4)/results/6_final.$$view $(or $(6),$(3))/results/6_final.$$view || exit 1; \
	done
endef

# CHAN_ECO_INTO names another build folder to receive 6_final.*, for a trial.
CHAN_ECO_INTO ?= $(CHAN_BUILD)

chan-eco: chan-leaves
	$(call run_eco,$(call chan_orfs,$(CHAN_LEAVES),$(CHAN_ECO_CORES)),$(CHAN_ECO_ORFS),$(CHAN_LEAVES),$(CHAN_ECO),eco/hist_chan_eco.tcl,$(CHAN_ECO_INTO))
	if grep -Eq '$(CHAN_ECO_MISS)' $(CHAN_LEAVES)/logs/6_1_eco_route.log; then \
	  $(MAKE) --no-print-directory chan-eco-again || exit 1; \
	fi
	$(MAKE) --no-print-directory chan-budget CHAN_BUDGET_STAGE=6_final

# The ECO times the nets that it adds or changes before they are routed. On
# release 1.4's partition its extracted report then read one SRAM input
# 0.016 ns short of hold and two slew violations. Where that report shows a
# hold miss or a slew or load violation, the ECO runs again on its own
# routed result, with every net extracted, in a folder of its own.
CHAN_ECO_MISS  := ^ECO after +[a-z]+ +setup WNS +[-0-9.]+ +hold WNS +-|^ECO after: ([1-9][0-9]* slew|[0-9]+ slew and [1-9])
CHAN_ECO_AGAIN := $(CHAN_BUILD)/eco_again

chan-eco-again:
	$(call run_eco,$(call chan_orfs,$(CHAN_ECO),$(CHAN_ECO_CORES)),$(call chan_orfs,$(CHAN_ECO_AGAIN)),$(CHAN_ECO),$(CHAN_ECO_AGAIN),eco/hist_chan_eco.tcl,$(CHAN_ECO_INTO))

# Clock latency from the partition clock pin, for the top's tree and
# constraints.
CHAN_BUDGET_STAGE ?= 4_cts
chan-budget:
	$(CHAN_ORFS) run RUN_SCRIPT=$(abspath flow/hist_chan/clock_budget.tcl) \
	  RUN_LOG_NAME_STEM=$(CHAN_BUDGET_STAGE)_clock_budget \
	  CHAN_BUDGET_STAGE=$(CHAN_BUDGET_STAGE) \
	  CHAN_BUDGET_FILE=$(abspath $(CHAN_BUDGET))

# Timing, electrical checks and cell usage of any saved stage.
CHAN_REPORT_STAGE ?= 4_cts
chan-report:
	$(CHAN_ORFS) run RUN_SCRIPT=$(abspath flow/hist_chan/stage_report.tcl) \
	  RUN_LOG_NAME_STEM=$(CHAN_REPORT_STAGE)_report \
	  CHAN_REPORT_STAGE=$(CHAN_REPORT_STAGE)

# ---------------------------------------------------------------------------
# Views for the top
# ---------------------------------------------------------------------------
# One session for each corner: with several loaded, every view would get the
# slow corner's clock to output and hide hold misses at the top. The views
# are written without the ports' driving cell, which write_timing_model
# would otherwise count into every arc.
CHAN_VIEWS := $(CHAN_BUILD)/views

# $(1) ORFS command, $(2) build folder, $(3) design, $(4) views folder
define write_views
	mkdir -p $(4)
	cp $(2)/results/6_final.odb $(2)/results/6_views.odb
	grep -v '^set_driving_cell' $(2)/results/6_final.sdc > $(2)/results/6_views.sdc
	for corner in slow typ fast; do \
	  scale=$$(printf '%s\n' $(CHAN_VIEWS_RC_SCALE) | sed -n "s/^$$corner=//p"); \
	  if [ -n "$$scale" ]; then \
	    sed '1,/^\*C_UNIT/s/^\*C_UNIT .*/*C_UNIT '"$$scale"' PF/' $(2)/results/6_final.spef > $(2)/results/6_views.spef; \
	  else \
	    cp $(2)/results/6_final.spef $(2)/results/6_views.spef; \
	  fi; \
	  $(1) do-generate_abstract CORNERS=$$corner ABSTRACT_SOURCE=6_views || exit 1; \
	  cp $(2)/results/$(3)_$$corner.lib $(4)/$(3)_$$corner.lib; \
	done
	cp $(2)/results/$(3).lef $(4)/$(3).lef
endef

# The grade's views read the routed parasitics with sign-off's capacitance
# factor of each corner (eco/eco_spef.tcl); release 1.2's read them as
# extracted.
CHAN_VIEWS_RC_SCALE ?= $(if $(GRADE),slow=1.12 fast=0.88)

chan-views:
	$(call write_views,$(CHAN_ORFS),$(CHAN_BUILD),hist_chan,$(CHAN_VIEWS))

# Layout picture for the README and the run records
chan-image:
	klayout -zz -r flow/common/layout_image.py \
	  -rd gds=$(CHAN_BUILD)/results/6_final.gds \
	  -rd spares=$(CHAN_BUILD)/results/6_final.def \
	  -rd lyp=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
	  -rd size=900x600 -rd png=runs/$(CHAN_LEVEL)_layout.png

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
# Unconstrained endpoints, unmatched constraints, illegal macros and open
# supplies on the placed partition.
chan-place-check:
	$(CHAN_ORFS) run RUN_SCRIPT=$(or $(CHAN_CHECK_SCRIPT),$(abspath flow/common/place_check.tcl)) \
	  RUN_LOG_NAME_STEM=3_7_place_check

# Floorplan and scan targets on the placed partition and the flow settings.
chan-check:
	$(CHAN_ORFS) run RUN_SCRIPT=$(abspath scripts/check_floorplan.py) \
	  RUN_LOG_NAME_STEM=3_8_check_floorplan

# Setup and hold of the placed partition at both corners.
chan-timing:
	$(CHAN_ORFS) run RUN_SCRIPT=$(abspath flow/hist_chan/place_report.tcl) \
	  RUN_LOG_NAME_STEM=3_9_place_timing

chan-early:
	signoff run signoff/$(CHAN_LEVEL).toml --early $(CHAN_BUILD)/results/3_place.odb --out $(CHAN_BUILD)/early

chan-ci: chan-place chan-check chan-early

chan-signoff:
	$(SIGNOFF) run signoff/$(CHAN_LEVEL).toml -j $(CORES) --out build/signoff/$(CHAN_LEVEL)_full

chan-clean:
	rm -rf $(CHAN_BUILD)/results $(CHAN_BUILD)/logs $(CHAN_BUILD)/reports $(CHAN_BUILD)/objects
