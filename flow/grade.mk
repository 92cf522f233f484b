# ===========================================================================
# grade.mk : sources of the 125 MHz grade
# ===========================================================================

# The grade reads the release sources with its own patches on top. The copy is replaced only when its content changes,
# so that a rerun leaves the synthesized netlists alone, and each run
# patches a folder of its own.
GRADE_SRC     := build/grade125/src
GRADE_PATCHES := eco/grade125/rtl.patch

.PHONY: grade-src

grade-src:
	mkdir -p build/grade125
	next=$$(mktemp -d build/grade125/next.XXXXXX) && cp -r rtl tb $$next/ && \
	for patch in $(GRADE_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $$next < $$patch || exit 1; \
	done && \
	if diff -r -q $$next $(GRADE_SRC) >/dev/null 2>&1; then \
	  rm -rf $$next; \
	else \
	  rm -rf $(GRADE_SRC) && mv $$next $(GRADE_SRC); \
	fi

# The grade's point merger against the release's, register by register
.PHONY: grade-equiv

grade-equiv: grade-src
	$(PYTHON) eco/grade125/merger_equiv.py --gold . --gate $(GRADE_SRC)
