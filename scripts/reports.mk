# ===========================================================================
# reports.mk : flat timing, clock report and hold buffer area
# ===========================================================================

PYTHON       ?= python3
REPORT_WORK  := build/reports$(if $(GRADE),_$(GRADE))
TOP_HANDOFF  ?= $(HANDOFF)/hist_top
CHAN_HANDOFF ?= $(HANDOFF)/hist_chan
TOP_ODB      ?= build/hist_top/results/6_final.odb
CHAN_ODB     ?= build/hist_chan/results/6_final.odb
REPORT_JOBS  ?= 2

DESIGN_RUNS  = --top-views $(TOP_HANDOFF) --chan-views $(CHAN_HANDOFF) --jobs $(REPORT_JOBS)
ODB_PYTHON   = openroad -python -exit -no_splash -threads 1

.PHONY: flat-timing clock-report hold-area reports clock-distribution hold-closure idle-figures integration-figures figures
.PHONY: flat-timing-partition clock-report-partition hold-area-partition reports-cases handoff-cases

# ---------------------------------------------------------------------------
# Both levels
# ---------------------------------------------------------------------------
flat-timing:
	$(PYTHON) scripts/flat_timing.py --scope flat $(DESIGN_RUNS) --work $(REPORT_WORK)/flat_timing

clock-report:
	$(PYTHON) scripts/clock_report.py --scope flat $(DESIGN_RUNS) --work $(REPORT_WORK)/clock_report

hold-area:
	$(ODB_PYTHON) scripts/hold_buffer_area.py hist_chan=$(CHAN_ODB) hist_top=$(TOP_ODB)

reports: flat-timing clock-report hold-area

# ---------------------------------------------------------------------------
# Figures of the documents
# ---------------------------------------------------------------------------
# Each writes a table include under doc/figures from the layouts and the
# hand-off views in the build folder. LAYOUT_COMMIT names the commit that
# the layouts were built from, where it is not the checkout's own.
FIGURES       := doc/figures
POWER_RUNS    ?= build/power
TOP_RUNS      ?= hist_top
LAYOUT_COMMIT ?=
FIGURE_ARGS    = $(DESIGN_RUNS) $(if $(LAYOUT_COMMIT),--layout-commit $(LAYOUT_COMMIT))

clock-distribution:
	$(ODB_PYTHON) scripts/clock_tree.py hist_top=$(TOP_ODB) hist_chan=$(CHAN_ODB) \
	  --out $(REPORT_WORK)/clock_distribution/tree.json
	$(PYTHON) scripts/clock_distribution.py $(FIGURE_ARGS) --tree $(REPORT_WORK)/clock_distribution/tree.json \
	  --power $(POWER_RUNS) --top-runs $(TOP_RUNS) --work $(REPORT_WORK)/clock_distribution --out $(FIGURES)/clock_distribution.inc \
	  --section 7

hold-closure:
	$(PYTHON) scripts/hold_closure.py $(FIGURE_ARGS) --top-odb $(TOP_ODB) --chan-odb $(CHAN_ODB) \
	  --work $(REPORT_WORK)/hold_closure --out $(FIGURES)/hold_closure.inc --section 5

# The power runs are those of idle-power, which this reads and does not run.
idle-figures:
	$(ODB_PYTHON) scripts/clock_tree.py hist_top=$(TOP_ODB) hist_chan=$(CHAN_ODB) \
	  --out $(REPORT_WORK)/idle_figures/tree.json
	$(PYTHON) scripts/idle_figures.py --tree $(REPORT_WORK)/idle_figures/tree.json --power $(POWER_RUNS) --top-runs $(TOP_RUNS) \
	  $(if $(LAYOUT_COMMIT),--layout-commit $(LAYOUT_COMMIT)) --out $(FIGURES)/idle_power.inc --section 5

integration-figures:
	$(ODB_PYTHON) scripts/integration_figures.py --odb $(TOP_ODB) --views $(TOP_HANDOFF) \
	  $(if $(LAYOUT_COMMIT),--layout-commit $(LAYOUT_COMMIT)) --out $(FIGURES)/integration.inc --section 12

figures: clock-distribution hold-closure idle-figures integration-figures

# ---------------------------------------------------------------------------
# Partition alone
# ---------------------------------------------------------------------------
flat-timing-partition:
	$(PYTHON) scripts/flat_timing.py --scope partition $(DESIGN_RUNS) --work $(REPORT_WORK)/flat_timing_partition

clock-report-partition:
	$(PYTHON) scripts/clock_report.py --scope partition $(DESIGN_RUNS) --work $(REPORT_WORK)/clock_report_partition

hold-area-partition:
	$(ODB_PYTHON) scripts/hold_buffer_area.py hist_chan=$(CHAN_ODB)

# ---------------------------------------------------------------------------
# Bad inputs
# ---------------------------------------------------------------------------
# Each case must make its check fail with the message given. The damaged
# view folders are built from the partition's hand-off views, each with
# links to every view but the one that the case leaves out or replaces.
REPORT_CASES := $(REPORT_WORK)/cases
CASE_CHAN  := --scope partition --modes func --corners slow --jobs 1
CASE_CLOCK := --scope partition --corners slow --jobs 1
CASE_NET   ?= clknet_0_clk
CASE_SPEF  := hist_chan_slow_1p08V_125C.spef

# expect_fail: name, command, message
define expect_fail
	@if $(2) > $(REPORT_CASES)/$(1).log 2>&1; then \
	  echo "case $(1): the check passed"; exit 1; \
	elif ! grep -q "$(3)" $(REPORT_CASES)/$(1).log; then \
	  echo "case $(1): failed without '$(3)', see $(REPORT_CASES)/$(1).log"; exit 1; \
	else \
	  echo "case $(1): failed as expected, $$(grep -m1 '^FAIL: ' $(REPORT_CASES)/$(1).log)"; \
	fi
endef

# case_views: folder, view left out, source folder
define case_views
	mkdir -p $(REPORT_CASES)/$(1)
	for view in $(abspath $(3))/*; do ln -s $$view $(REPORT_CASES)/$(1)/; done
	rm -f $(REPORT_CASES)/$(1)/$(2)
endef

reports-cases:
	rm -rf $(REPORT_CASES)
	$(call case_views,spef_net_removed,$(CASE_SPEF),$(CHAN_HANDOFF))
	awk -v net=$(CASE_NET) -f tests/cases/spef_drop_net.awk $(CHAN_HANDOFF)/$(CASE_SPEF) \
	  > $(REPORT_CASES)/spef_net_removed/$(CASE_SPEF)
	$(call case_views,spef_cut,$(CASE_SPEF),$(CHAN_HANDOFF))
	head -c 2000000 $(CHAN_HANDOFF)/$(CASE_SPEF) > $(REPORT_CASES)/spef_cut/$(CASE_SPEF)
	$(call case_views,netlist_missing,hist_chan.v,$(CHAN_HANDOFF))
	$(call case_views,wrong_module,hist_chan.v,$(CHAN_HANDOFF))
	cp tests/cases/hist_chan_wrong_module.v $(REPORT_CASES)/wrong_module/hist_chan.v
	$(call case_views,handoff/hist_chan,hist_chan.lef,$(CHAN_HANDOFF))
	ln -s $(abspath $(TOP_HANDOFF)) $(REPORT_CASES)/handoff/hist_top
	$(ODB_PYTHON) scripts/clock_tree.py hist_top=$(TOP_ODB) hist_chan=$(CHAN_ODB) --out $(REPORT_CASES)/tree.json \
	  > $(REPORT_CASES)/tree.log
	$(call expect_fail,flat_spef_net_removed,\
	  $(PYTHON) scripts/flat_timing.py $(CASE_CHAN) --chan-views $(REPORT_CASES)/spef_net_removed --work $(REPORT_CASES)/flat_spef,\
	  loaded drivers without parasitics)
	$(call expect_fail,flat_spef_cut,\
	  $(PYTHON) scripts/flat_timing.py $(CASE_CHAN) --chan-views $(REPORT_CASES)/spef_cut --work $(REPORT_CASES)/flat_cut,\
	  syntax error)
	$(call expect_fail,flat_netlist_missing,\
	  $(PYTHON) scripts/flat_timing.py $(CASE_CHAN) --chan-views $(REPORT_CASES)/netlist_missing --work $(REPORT_CASES)/flat_netlist,\
	  missing file)
	$(call expect_fail,flat_link,\
	  $(PYTHON) scripts/flat_timing.py $(CASE_CHAN) --chan-views $(REPORT_CASES)/wrong_module --work $(REPORT_CASES)/flat_link,\
	  link of hist_chan failed)
	$(call expect_fail,flat_setup_miss,\
	  $(PYTHON) scripts/flat_timing.py $(CASE_CHAN) --chan-views $(CHAN_HANDOFF) --work $(REPORT_CASES)/flat_setup \
	  --sdc func=tests/cases/hist_chan_setup_miss.sdc,\
	  setup slack -)
	$(call expect_fail,clock_unclocked,\
	  $(PYTHON) scripts/clock_report.py $(CASE_CLOCK) --chan-views $(CHAN_HANDOFF) --work $(REPORT_CASES)/clock_cut \
	  --sdc func=tests/cases/hist_chan_clock_cut.sdc,\
	  sinks without a clock)
	$(call expect_fail,clock_skew_limit,\
	  $(PYTHON) scripts/clock_report.py $(CASE_CLOCK) --chan-views $(CHAN_HANDOFF) --work $(REPORT_CASES)/clock_limit \
	  --skew-ns 0.10,\
	  skew .* limit 0.1 ns)
	$(call expect_fail,clock_balance_limit,\
	  $(PYTHON) scripts/clock_report.py --scope flat $(DESIGN_RUNS) --work $(REPORT_CASES)/clock_balance \
	  --balance-ns 0.001,\
	  branch .* from the partition flops, limit 0.001 ns)
	$(call expect_fail,hold_area_heavy,\
	  $(ODB_PYTHON) scripts/hold_buffer_area.py case=tests/cases/hold_buffer_heavy.def,\
	  of cell area)
	$(call expect_fail,hold_area_missing,\
	  $(ODB_PYTHON) scripts/hold_buffer_area.py hist_chan=$(REPORT_CASES)/missing.odb,\
	  missing file)
	$(call expect_fail,handoff_view_missing,\
	  $(PYTHON) scripts/handoff_manifest.py $(REPORT_CASES)/handoff,\
	  missing or empty view .*hist_chan.lef)
	$(call expect_fail,clock_tree_missing,\
	  $(ODB_PYTHON) scripts/clock_tree.py hist_chan=$(REPORT_CASES)/missing.odb --out $(REPORT_CASES)/no_tree.json,\
	  missing file)
	$(call expect_fail,clock_figures_no_power,\
	  $(PYTHON) scripts/clock_distribution.py $(DESIGN_RUNS) --work $(REPORT_CASES)/clock_figures \
	  --tree $(REPORT_CASES)/tree.json --power $(REPORT_CASES)/missing --out $(REPORT_CASES)/clock.inc --section 1,\
	  missing power run)
	$(call expect_fail,hold_figures_missing,\
	  $(PYTHON) scripts/hold_closure.py $(DESIGN_RUNS) --work $(REPORT_CASES)/hold_figures \
	  --top-odb $(TOP_ODB) --chan-odb $(REPORT_CASES)/missing.odb --out $(REPORT_CASES)/hold.inc --section 1,\
	  missing file)
	$(call expect_fail,idle_figures_no_power,\
	  $(PYTHON) scripts/idle_figures.py --tree $(REPORT_CASES)/tree.json --power $(REPORT_CASES)/missing \
	  --out $(REPORT_CASES)/idle.inc --section 1,\
	  missing power run)
	$(MAKE) --no-print-directory handoff-cases

# Hand-off SDC of the partition with its inputs' setup budget left out, and
# with a budget on a port that the partition lacks, each timed at one
# corner against the partition's sign-off run. The top's slow Liberty view
# with the longest clock path of release 1.1 (the path to a partition pin
# alone), against flat timing at that corner.
CASE_HANDOFF := --level hist_chan --views $(CHAN_HANDOFF) --signoff $(HANDOFF_CHAN) --modes func \
  --corners slow_1p08V_125C --jobs 1

handoff-cases:
	rm -rf $(REPORT_CASES)/handoff_sdc
	mkdir -p $(REPORT_CASES)/handoff_sdc
	grep -v -e '^set_input_delay .* -max .* $$inputs$$' $(CHAN_HANDOFF)/hist_chan.sdc \
	  > $(REPORT_CASES)/handoff_sdc/budget_missing.sdc
	sed -e '/^set_output_delay .* -max /s/ $$outputs$$/ [get_ports pt_missing]/' $(CHAN_HANDOFF)/hist_chan.sdc \
	  > $(REPORT_CASES)/handoff_sdc/budget_unmatched.sdc
	$(call expect_fail,handoff_budget_missing,\
	  $(PYTHON) scripts/handoff_sta.py $(CASE_HANDOFF) --work $(REPORT_CASES)/handoff_sdc/missing \
	  --sdc func=$(REPORT_CASES)/handoff_sdc/budget_missing.sdc,\
	  budgets missing from the hand-off SDC)
	$(call expect_fail,handoff_budget_unmatched,\
	  $(PYTHON) scripts/handoff_sta.py $(CASE_HANDOFF) --work $(REPORT_CASES)/handoff_sdc/unmatched \
	  --sdc func=$(REPORT_CASES)/handoff_sdc/budget_unmatched.sdc,\
	  warnings reading)
	rm -rf $(REPORT_CASES)/handoff_clock
	mkdir -p $(REPORT_CASES)/handoff_clock
	sed -e '/timing_type : max_clock_tree_path;/,/values/s/values("[^"]*")/values("1.15509")/' \
	  $(TOP_HANDOFF)/hist_top_slow.lib > $(REPORT_CASES)/handoff_clock/hist_top_slow.lib
	$(call expect_fail,handoff_clock_path_short,\
	  $(PYTHON) scripts/handoff_clock_paths.py $(DESIGN_RUNS) --corners slow --work $(REPORT_CASES)/handoff_clock/flat \
	  --liberty slow=$(REPORT_CASES)/handoff_clock/hist_top_slow.lib,\
	  longest clk path .* tolerance)
