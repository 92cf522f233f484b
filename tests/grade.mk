# ===========================================================================
# grade.mk : bench runs of the 125 MHz grade
# ===========================================================================

PYTHON     ?= python3
GRADE_ARGS ?=

.PHONY: grade-bench

# Every bench run at 8.00 ns with an encoder sample every 125 cycles, on the
# grade's sources (the release's with the grade's patch)
grade-bench: grade-src
	$(PYTHON) scripts/grade_bench.py $(GRADE_ARGS)
