# Kamsack-ABE: synthesis, layout, views and checks for the tile and the top

.DEFAULT_GOAL := help
SHELL := /bin/bash

include tools/tools.mk
include flow/tile.mk
-include flow/top.mk
include tests/checks.mk
-include flow/checks.mk
-include flow/gate.mk
-include flow/pins.mk
-include flow/handoff.mk
-include flow/eco.mk

.PHONY: help top-signoff-function ci signoff
help:
	@echo "tile:  tile-synth tile-floorplan tile-power-grid tile-scan tile-global-place tile-place"
	@echo "       tile-picture tile-views tile-check tile-early tile-equivalence tile-signoff-function tile-flow"
	@echo "top:   top-flow top-check top-early top-equivalence top-signoff-function"
	@echo "views: handoff handoff-check handoff-selftest"
	@echo "all:   ci signoff"

# top sign-off of the sources
top-signoff-function: top-sram-views
	$(SIGNOFF) signoff/kamsack_abe.toml --only lock,design,bench,coverage,mutants --out build/signoff_top_function

# CI in two lanes side by side, each at four threads. The function lane
# signs off the sources and needs no layout. The layout lane hardens the
# tile before the top, whose outline reads the tile's abstract, and then
# checks both levels. Every step runs whatever failed before it, a step that
# needs a failed step's output fails in turn, and the last line counts them.
# Each step's log is build/ci/STEP.log.
CI_THREADS := 4
CI_FUNCTION_STEPS := tile-signoff-function top-signoff-function
CI_LAYOUT_STEPS := tile-flow top-flow tile-early top-early tile-route-gate top-route-gate \
	tile-equivalence top-equivalence tile-check top-check scan-tile scan-top xcheck-tile xcheck-top \
	checks-selftest gate-selftest pin-timing-selftest handoff handoff-selftest

ci:
	@MAKE="$(MAKE)" .ci/lanes --threads $(CI_THREADS) --out build/ci --prepare top-sram-views \
		function="$(CI_FUNCTION_STEPS)" layout="$(CI_LAYOUT_STEPS)"

# Every level from its sources to GDS and its hand-off views, then the whole
# sign-off of each level and the project's own checks, the views' read-back
# against the sign-off last. The tile's run stays in its default folder,
# where the top's run looks for its verdict.
SIGNOFF_CHECKS := scan-tile scan-top xcheck-tile xcheck-top vt-mix-tile vt-mix-top \
	utilization-tile utilization-top tile-clock-ports flat-timing handoff-check
SIGNOFF_LOG := build/signoff_all.log
# SIGNOFF_FLAGS=--release runs each level's whole sign-off against the
# release bars
SIGNOFF_FLAGS ?=

signoff:
	@mkdir -p build; : > $(SIGNOFF_LOG); failed=""; \
	$(MAKE) --no-print-directory tile-gds tile-views top-gds top-sram-views handoff || failed="$$failed flow"; \
	for level in kab_tile kamsack_abe; do \
		$(SIGNOFF) signoff/$$level.toml $(SIGNOFF_FLAGS) 2>&1 | tee build/signoff_$$level.log; \
		verdict=$$(tail -n 1 build/signoff_$$level.log); \
		echo "signoff: $$level: $$verdict" >> $(SIGNOFF_LOG); \
		case "$$verdict" in "SIGNOFF PASS"*) ;; *) failed="$$failed $$level";; esac; \
	done; \
	for check in $(SIGNOFF_CHECKS); do \
		if $(MAKE) --no-print-directory $$check FLAT_TILE_SIGNOFF=build/signoff/kab_tile; then \
			echo "signoff: $$check: pass" >> $(SIGNOFF_LOG); \
		else \
			echo "signoff: $$check: FAIL" >> $(SIGNOFF_LOG); failed="$$failed $$check"; \
		fi; \
	done; \
	cat $(SIGNOFF_LOG); \
	if [ -n "$$failed" ]; then echo "signoff: not signed off:$$failed"; exit 1; fi; \
	echo "signoff: every level and check passed"
