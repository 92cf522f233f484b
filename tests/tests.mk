# ===========================================================================
# tests.mk : reset, masking and scan shift simulations
# ===========================================================================

PYTHON       ?= python3
XSIM_ARGS    ?=
SCAN_ODB     ?= $(CHAN_RELEASE_BUILD)/results/6_final.odb
SCAN_TOP_ODB ?= build/hist_top/results/6_final.odb
SCAN_ARGS    ?=
SCAN_WORK    := build/own_checks/scan_shift$(if $(GRADE),_$(GRADE))

.PHONY: reset-xsim masking-checks scan-shift scan-shift-top split-nets-cases scan-guard-cases antenna-strict antenna-strict-cases

# Four-state reset simulation of the RTL (Icarus)
reset-xsim:
	$(PYTHON) scripts/reset_xsim.py $(XSIM_ARGS)

# Every bench run with the masking checks bound into the RTL (Verilator)
MASKING_ARGS ?=

masking-checks:
	$(PYTHON) scripts/masking_checks.py --jobs $(CORES) $(MASKING_ARGS)

# Both chains of the partition, from its routed database (Verilator)
scan-shift:
	$(PYTHON) scripts/scan_shift.py --odb $(SCAN_ODB) --top hist_chan --chains 0,1 \
	  --work $(SCAN_WORK) $(SCAN_ARGS)

# All ten chains of the top, through the partition netlist that scan-shift
# wrote
scan-shift-top: scan-shift
	$(PYTHON) scripts/scan_shift.py --odb $(SCAN_TOP_ODB) --netlist $(SCAN_WORK)/$(basename $(notdir $(SCAN_ODB))).v \
	  --top hist_top --chains 0,1,2,3,4,5,6,7,8,9 --work $(SCAN_WORK)_top $(SCAN_ARGS)

# The ECO's split net finder on a net that lost one Metal4 segment, routed
# or held fixed, on the same routing twice, on two pieces that meet in a
# pin, and on missing files
SPLIT_WORK := build/own_checks/split_nets

split-nets-cases:
	mkdir -p $(SPLIT_WORK)
	$(PYTHON) eco/split_nets.py tests/cases/split_net_reference tests/cases/split_net_broken $(SPLIT_WORK)/broken.txt
	grep -qx clk_root $(SPLIT_WORK)/broken.txt
	$(PYTHON) eco/split_nets.py tests/cases/split_net_reference tests/cases/split_net_fixed $(SPLIT_WORK)/fixed.txt
	grep -qx clk_root $(SPLIT_WORK)/fixed.txt
	$(PYTHON) eco/split_nets.py tests/cases/split_net_reference tests/cases/split_net_reference $(SPLIT_WORK)/same.txt
	test ! -s $(SPLIT_WORK)/same.txt
	$(PYTHON) eco/split_nets.py tests/cases/split_net_reference tests/cases/split_net_pinjoin $(SPLIT_WORK)/pinjoin.txt
	test ! -s $(SPLIT_WORK)/pinjoin.txt
	! $(PYTHON) eco/split_nets.py tests/cases/split_net_reference tests/cases/missing $(SPLIT_WORK)/none.txt

# The stitch script on a small block whose south chain would end on a
# reset synchronizer's first stage: without the guard, with it, and with a
# reset port that feeds no flop. SCAN_STITCH may name another copy of the
# script.
GUARD_WORK  := build/own_checks/scan_guard
SCAN_STITCH ?= flow/common/scan_stitch.tcl

scan-guard-cases:
	mkdir -p $(GUARD_WORK)
	set -o pipefail; SCAN_STITCH=$(abspath $(SCAN_STITCH)) openroad -exit -no_init -no_splash -threads 1 tests/scan_guard.tcl \
	  2>&1 | tee $(GUARD_WORK)/scan_guard.log

# The kit's antenna rules on the top's GDS, the partitions included, with a
# diffusion counted at a metal step only when it is joined at or below it
# (scripts/antenna_strict.py). It takes 15 to 30 minutes a top.
ANTENNA_WORK := build/own_checks/antenna$(if $(GRADE),_$(GRADE))

antenna-strict:
	$(PYTHON) scripts/antenna_strict.py --gds hist_top=$(TOP_RELEASE_BUILD)/results/6_final.gds --work $(ANTENNA_WORK)

# The same check on a long wire on a gate, a short stub, and a long wire
# whose diffusion is joined only through Metal2, which the kit's deck passes
antenna-strict-cases:
	$(PYTHON) scripts/antenna_strict.py --cases --work build/own_checks/antenna_cases
