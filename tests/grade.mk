# ===========================================================================
# grade.mk : bench runs of the 125 MHz grade
# ===========================================================================

PYTHON     ?= python3
GRADE_ARGS ?=

.PHONY: grade-bench

# Every bench run at 8.00 ns with an encoder sample every 125 cycles, on the
# grade's sources (ECO 1's copy with the grade's own patches)
grade-bench: grade-src
	$(PYTHON) scripts/grade_bench.py $(GRADE_ARGS)
