# ===========================================================================
# eco1.mk : ECO 1, STATUS bit 6 by spare cells on the release 1.1 top
# ===========================================================================

# The release 1.1 sources and scripts stay as they are, so that the targets
# of top.mk still rebuild release 1.1. ECO 1 patches a copy of the RTL and
# bench, synthesizes it for the equivalence check, and rewires spare cells
# of the routed release 1.1 top in a build folder of its own.
ECO1_SRC     := build/eco1/src
ECO1_BUILD   := $(abspath build/hist_top_eco1)
ECO1_TOP     := $(abspath build/hist_top)
ECO1_START   := $(ECO1_TOP)/results/6_final.odb
ECO1_PATCHES := eco/eco1/rtl.patch eco/eco1/tb.patch

ECO1_ORFS = $(call top_orfs,$(ECO1_BUILD))

ECO1_VERILOG = $(abspath $(ECO1_SRC)/rtl/hist_pkg.sv) \
               $(sort $(abspath $(wildcard $(ECO1_SRC)/rtl/common/*.sv))) \
               $(sort $(abspath $(wildcard $(ECO1_SRC)/rtl/chan/*.sv))) \
               $(sort $(abspath $(wildcard $(ECO1_SRC)/rtl/top/*.sv)))

.PHONY: eco1-src eco1-synth eco1-layout eco1-abstract eco1-signoff eco1-verify eco1-check eco1-report eco1-image eco1-clean

# ---------------------------------------------------------------------------
# Patched sources
# ---------------------------------------------------------------------------
# The copy is replaced only when its content changes, so that a rerun
# leaves the synthesized netlist alone. Each run patches a folder of its
# own, so that two makes side by side do not meet.
eco1-src:
	mkdir -p build/eco1
	next=$$(mktemp -d build/eco1/next.XXXXXX) && cp -r rtl tb $$next/ && \
	for patch in $(ECO1_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $$next < $$patch || exit 1; \
	done && \
	if diff -r -q $$next $(ECO1_SRC) >/dev/null 2>&1; then \
	  rm -rf $$next; \
	else \
	  rm -rf $(ECO1_SRC) && mv $$next $(ECO1_SRC); \
	fi

# Same synthesis script and settings as the release top, on the patched RTL
eco1-synth: eco1-src top-views
	$(ECO1_ORFS) synth VERILOG_FILES="$(ECO1_VERILOG)"

# ---------------------------------------------------------------------------
# Metal-only ECO on the routed release 1.1 top
# ---------------------------------------------------------------------------
# The spare taps are found by simulation of the release netlist, the spares
# are rewired and routed, and the flow's final report and GDS merge then
# write 6_final.* in the ECO's folder.
eco1-layout:
	test -f $(ECO1_START)
	rm -rf $(ECO1_BUILD)/results/6_* $(ECO1_BUILD)/results/eco1 $(ECO1_BUILD)/logs/6_*
	mkdir -p $(ECO1_BUILD)/results/eco1
	cp $(ECO1_START) $(ECO1_BUILD)/results/eco1/start.odb
	cp $(ECO1_TOP)/results/6_final.sdc $(ECO1_BUILD)/results/6_1_fill.sdc
	$(PYTHON) eco/eco1/find_taps.py --netlist $(ECO1_TOP)/results/6_final.v \
	  --liberty $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	  --out $(ECO1_BUILD)/results/eco1/taps.tcl
	$(ECO1_ORFS) run RUN_SCRIPT=$(abspath eco/eco1/connect.tcl) \
	  RUN_LOG_NAME_STEM=6_0_eco1_connect ECO_RESULTS=$(ECO1_BUILD)/results/eco1
	$(ECO1_ORFS) run RUN_SCRIPT=$(abspath eco/eco1/route.tcl) \
	  RUN_LOG_NAME_STEM=6_0_eco1_route ECO_RESULTS=$(ECO1_BUILD)/results/eco1
	cp $(ECO1_BUILD)/results/6_1_fill.sdc $(ECO1_BUILD)/results/6_final.sdc
	$(ECO1_ORFS) do-6_report do-gds

# Abstract LEF and Liberty by corner of the ECO'd top, written as the
# release top's are
eco1-abstract:
	$(call write_views,$(ECO1_ORFS),$(ECO1_BUILD),hist_top,$(ECO1_BUILD)/handoff_views)

eco1-clean:
	rm -rf $(ECO1_BUILD) build/eco1

# ---------------------------------------------------------------------------
# Sign-off and checks
# ---------------------------------------------------------------------------
eco1-signoff:
	$(SIGNOFF) run signoff/hist_top_eco1.toml -j $(CORES) --out build/signoff/hist_top_eco1_full

# Patched bench and coverage, in CI
eco1-verify: eco1-src
	$(SIGNOFF) run signoff/hist_top_eco1.toml --only lock,design,bench,coverage --out build/signoff/verify_eco1

# Floorplan check of the ECO'd top
eco1-check:
	$(ECO1_ORFS) run RUN_SCRIPT=$(abspath scripts/check_floorplan.py) \
	  RUN_LOG_NAME_STEM=6_2_check_floorplan CHECK_ODB=$(ECO1_BUILD)/results/6_final.odb

# Flat timing of the new paths and routed length of every touched net,
# from the hand-off views
eco1-report:
	mkdir -p build/reports/eco1
	set -o pipefail; $(PYTHON) eco/eco1/path_report.py --work build/reports/eco1/paths --jobs 1 | tee build/reports/eco1/paths.txt
	set -o pipefail; openroad -python -exit -no_splash -threads 1 eco/eco1/net_lengths.py $(ECO1_BUILD)/results/6_final.odb \
	  $(ECO1_BUILD)/results/eco1/touched.txt | tee build/reports/eco1/net_lengths.txt

# Picture of the ECO's new nets (green) and rewired spares (blue) over the
# east half of the spine, for the run record
eco1-image:
	klayout -zz -r eco/eco1/layout_image.py \
	  -rd gds=$(ECO1_BUILD)/results/6_final.gds \
	  -rd routed=$(ECO1_BUILD)/results/6_final.def \
	  -rd lyp=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
	  -rd size=1000x300 -rd window=1250,930,2628,1250 -rd png=runs/hist_top_eco1.png
