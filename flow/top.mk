# ===========================================================================
# top.mk : top-level implementation targets
# ===========================================================================

# Sign-off SDC procedures, which the constraints source outside a sign-off session
export SIGNOFF_SDC_PROCS ?= $(abspath $(dir $(realpath $(shell command -v signoff)))../sdc.tcl)

TOP_LEVEL  := hist_top$(if $(GRADE),_$(GRADE))
TOP_BUILD  := $(abspath build/$(TOP_LEVEL))
TOP_CONFIG := $(abspath flow/$(TOP_LEVEL)/config.mk)
TOP_CORES  ?= 6

# The partition's own views once its flow has written them, otherwise views
# derived from its planned outline and port budget. Its GDS and clock
# budget are read from where its flow writes them.
TOP_CHAN_VIEWS  := $(if $(wildcard $(CHAN_BUILD)/views/hist_chan.lef),$(CHAN_BUILD)/views,$(TOP_BUILD)/views)
TOP_CHAN_GDS    := $(CHAN_BUILD)/results/6_final.gds
TOP_CHAN_BUDGET := $(abspath $(CHAN_BUDGET))

top_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) \
  CHAN_VIEWS=$(TOP_CHAN_VIEWS) \
  CHAN_GDS=$(TOP_CHAN_GDS) \
  TOP_CHAN_BUDGET=$(TOP_CHAN_BUDGET) \
  WORK_HOME=$(1) \
  RESULTS_DIR=$(1)/results \
  LOG_DIR=$(1)/logs \
  REPORTS_DIR=$(1)/reports \
  OBJECTS_DIR=$(TOP_BUILD)/objects \
  NUM_CORES=$(TOP_CORES)
TOP_ORFS = $(call top_orfs,$(TOP_BUILD))

.PHONY: top-pins top-views top-synth top-floorplan top-place top-place-check top-place-timing top-grt-timing top-check top-port-report
.PHONY: top-image top-early top-ci top-clean
.PHONY: top-cts top-grt top-route top-final top-balance top-eco top-abstract top-backend top-clock-report top-layout-image top-signoff

# ---------------------------------------------------------------------------
# Implementation
# ---------------------------------------------------------------------------
$(TOP_BUILD)/views/hist_chan.lef: flow/hist_top/partition_budget_views.py rtl/hist_pkg.sv
	$(PYTHON) flow/hist_top/partition_budget_views.py --package rtl/hist_pkg.sv --out $(TOP_BUILD)/views

top-views: $(TOP_BUILD)/views/hist_chan.lef

top-synth: top-views $(if $(GRADE),grade-src)
	$(TOP_ORFS) synth

top-floorplan: top-synth
	$(TOP_ORFS) floorplan

top-place: top-floorplan
	$(TOP_ORFS) place
	$(MAKE) --no-print-directory top-place-check
	$(TOP_PLACE_TIMING)
	$(MAKE) --no-print-directory top-port-report
	$(MAKE) --no-print-directory top-check

# Each later stage starts from the database that the stage before it saved.
top-cts:
	$(TOP_ORFS) do-cts
	$(MAKE) --no-print-directory top-clock-report TOP_CLOCK_STAGE=4_cts

top-grt:
	$(TOP_ORFS) do-5_1_grt
	$(MAKE) --no-print-directory top-grt-timing

top-route:
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

top-final:
	$(TOP_ORFS) do-finish
	$(TOP_ORFS) do-gds

top-backend: top-cts top-grt top-route top-final top-balance top-eco
	$(MAKE) --no-print-directory top-clock-report TOP_CLOCK_STAGE=6_final

# ---------------------------------------------------------------------------
# Clock balance on the routed top
# ---------------------------------------------------------------------------
# The tree step balances the top's branches against the partition budget
# from placement estimates. This pass measures them on the extracted top
# and resizes, removes or adds stages at each branch root, then routes the
# changes, in rounds, until every branch is within 0.10 ns of the partition
# flops. It works on a copy of the routed and filled database of
# top-final, in a folder of its own, and stops with an error when the last
# round still misses.
TOP_BALANCE        := $(TOP_BUILD)/balance
TOP_BALANCE_ROUNDS ?= 3

TOP_BALANCE_ORFS = $(call top_orfs,$(TOP_BALANCE))

top-balance:
	rm -rf $(TOP_BALANCE)/results $(TOP_BALANCE)/logs
	mkdir -p $(TOP_BALANCE)/results
	cp $(TOP_BUILD)/results/6_1_fill.odb $(TOP_BUILD)/results/6_1_fill.sdc $(TOP_BALANCE)/results/
	for round in $$(seq 1 $$(($(TOP_BALANCE_ROUNDS) + 1))); do \
	  $(TOP_BALANCE_ORFS) run RUN_SCRIPT=$(abspath eco/eco_extract.tcl) \
	    RUN_LOG_NAME_STEM=6_0_balance_extract_$$round ECO_RESULTS=$(TOP_BALANCE)/results || exit 1; \
	  $(TOP_BALANCE_ORFS) run RUN_SCRIPT=$(abspath eco/hist_top_balance.tcl) \
	    RUN_LOG_NAME_STEM=6_0_balance_$$round ECO_RESULTS=$(TOP_BALANCE)/results \
	    BALANCE_ROUND=$$round BALANCE_ROUNDS=$(TOP_BALANCE_ROUNDS) || exit 1; \
	  test -f $(TOP_BALANCE)/results/6_1_balance_done && break; \
	  $(TOP_BALANCE_ORFS) run RUN_SCRIPT=$(abspath eco/eco_route.tcl) \
	    RUN_LOG_NAME_STEM=6_0_balance_route_$$round ECO_RESULTS=$(TOP_BALANCE)/results || exit 1; \
	done
	test -f $(TOP_BALANCE)/results/6_1_balance_done

# ---------------------------------------------------------------------------
# ECO on the routed top
# ---------------------------------------------------------------------------
# As in the partition: the ECO repairs the balanced database, which it
# leaves as it is, in a folder of its own, and its results then replace
# 6_final.*, which sign-off reads. Balance moves the clock arrivals, so it
# runs first.
TOP_ECO := $(TOP_BUILD)/eco

TOP_ECO_ORFS = $(call top_orfs,$(TOP_ECO))

top-eco: top-balance
	$(call run_eco,$(TOP_BALANCE_ORFS),$(TOP_ECO_ORFS),$(TOP_BALANCE),$(TOP_ECO),eco/hist_top_eco.tcl,$(TOP_BUILD))

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
# Abstract LEF and Liberty by corner, written as the partition's are.
TOP_VIEWS := $(TOP_BUILD)/handoff_views

top-abstract:
	$(call write_views,$(TOP_ORFS),$(TOP_BUILD),hist_top,$(TOP_VIEWS))

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
# Clock arrival at every partition pin and top SRAM, and per branch, at
# both corners of any saved stage.
TOP_CLOCK_STAGE ?= 4_cts
# One session for each corner: with both loaded, the generated clk_axi
# took the fast corner's latency up to its gate on its early side at the
# slow corner, which put the whole AXI branch 0.35 ns ahead of its own late
# arrivals.
top-clock-report:
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/hist_top/clock_report.tcl) \
	  RUN_LOG_NAME_STEM=$(TOP_CLOCK_STAGE)_clock_report_fast \
	  TOP_CLOCK_STAGE=$(TOP_CLOCK_STAGE) CORNERS=fast
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/hist_top/clock_report.tcl) \
	  RUN_LOG_NAME_STEM=$(TOP_CLOCK_STAGE)_clock_report \
	  TOP_CLOCK_STAGE=$(TOP_CLOCK_STAGE) CORNERS=slow

# Unconstrained endpoints, unmatched constraints in either mode, illegal
# macros and open supplies on the placed top.
TOP_MACROS      = hist_chan 4 RM_IHPSG13_2P_512x32_c2_bm_bist 1 RM_IHPSG13_1P_256x32_c2_bm_bist 1
TOP_PLACE_CHECK = $(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/common/place_check.tcl) \
  CHECK_MACROS="$(TOP_MACROS)" CHECK_BOUNDARY=die

# Both grades' port shapes, copied from release 1.2's routed top, which
# make eco1-layout builds at commit fa7852f
PIN_SOURCE ?= build/hist_top_eco1/results/6_final.odb

top-pins:
	test -f $(PIN_SOURCE)
	PIN_COPY_ODB=$(PIN_SOURCE) \
	PIN_COPY_OUT=constraints/hist_top_pins.tcl \
	PIN_COPY_NOTE="release 1.2's routed top (make top-pins PIN_SOURCE=$(PIN_SOURCE))" \
	openroad -exit -no_init -no_splash $(abspath scripts/pin_copy.tcl)

top-place-check:
	$(TOP_PLACE_CHECK) RUN_LOG_NAME_STEM=3_6_place_check_func CHECK_MODE=func
	$(TOP_PLACE_CHECK) RUN_LOG_NAME_STEM=3_6_place_check_shift CHECK_MODE=shift CHECK_SDC=$(abspath constraints/hist_top_shift.sdc)

# Floorplan targets on the placed top: partition channel and spine, die
# margin, partition and SRAM orientation, pin sides and routing layers. CI
# stops at the top's synthesis, so top-place runs it.
top-check:
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath scripts/check_floorplan.py) \
	  RUN_LOG_NAME_STEM=3_8_check_floorplan

# Distance from every top port to the register behind it
top-port-report:
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/hist_top/port_report.tcl) \
	  RUN_LOG_NAME_STEM=3_9_port_registers

# Slow-corner timing of the placed top, and of the global routed top in
# top-grt, with the sign-off derates and uncertainty of its constraints.
TOP_PLACE_TIMING = $(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/hist_top/place_timing.tcl) \
  RUN_LOG_NAME_STEM=3_7_place_timing

top-place-timing:
	$(TOP_PLACE_TIMING)

top-grt-timing:
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/hist_top/place_timing.tcl) \
	  RUN_LOG_NAME_STEM=5_1_grt_timing TOP_TIMING_STAGE=5_1_grt

# Picture of the placed top for the run records
top-image:
	IMAGE_ODB=$(TOP_BUILD)/results/3_place.odb IMAGE_FILE=$(abspath runs/$(TOP_LEVEL)_place.png) \
	  openroad -python -exit -no_splash -threads $(TOP_CORES) flow/hist_top/layout_image.py

# Picture of the routed top for the README and the run records
top-layout-image:
	klayout -zz -r flow/common/layout_image.py \
	  -rd gds=$(TOP_BUILD)/results/6_final.gds \
	  -rd spares=$(TOP_BUILD)/results/6_final.def \
	  -rd lyp=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
	  -rd size=900x716 -rd png=runs/$(TOP_LEVEL)_layout.png

top-early:
	$(SIGNOFF) run signoff/$(TOP_LEVEL).toml --early $(TOP_BUILD)/results/3_place.odb --out $(TOP_BUILD)/early

# Synthesis and the constraints held against the synthesized netlist. A
# signoff FAIL exits 1 and stops make.
top-ci: top-synth
	$(SIGNOFF) run signoff/$(TOP_LEVEL).toml --early $(TOP_BUILD)/results/1_2_yosys.v --out $(TOP_BUILD)/early_synth

top-signoff:
	$(SIGNOFF) run signoff/$(TOP_LEVEL).toml -j $(CORES) --out build/signoff/$(TOP_LEVEL)_full

top-clean:
	rm -rf $(TOP_BUILD)/results $(TOP_BUILD)/logs $(TOP_BUILD)/reports $(TOP_BUILD)/objects $(TOP_BUILD)/views
