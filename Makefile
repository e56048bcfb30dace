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
-include flow/eco_checks.mk
-include flow/top13.mk
-include flow/top13_checks.mk

.PHONY: help top-signoff-function ci signoff signoff-base signoff-eco signoff-13
help:
	@echo "tile:  tile-synth tile-floorplan tile-power-grid tile-scan tile-global-place tile-place"
	@echo "       tile-picture tile-views tile-check tile-early tile-equivalence tile-signoff-function tile-flow"
	@echo "top:   top-flow top-check top-early top-equivalence top-signoff-function"
	@echo "views: handoff handoff-check handoff-selftest"
	@echo "1.2:   eco-tile-flow eco-top-flow eco-handoff eco-handoff-check eco-tile-equivalence eco-top-equivalence"
	@echo "1.3:   top13-flow top13-handoff top13-handoff-check top13-equivalence top13-targets"
	@echo "all:   ci signoff (signoff-base for 1.1, signoff-eco for 1.2, signoff-13 for 1.3)"

# top sign-off of the sources
top-signoff-function: top-sram-views
	$(SIGNOFF) signoff/kamsack_abe.toml --only lock,design,bench,coverage,mutants --out build/signoff_top_function

# CI in five lanes side by side, each at four threads. The two function
# lanes sign off the sources of each release and need no layout. The first
# then proves the ECO'd tile against the patched sources and runs that
# proof's self-test, the second builds the base hand-off views, each once
# the layout it needs is done. The layout lane hardens the tile before the
# top, whose outline reads the tile's abstract, checks both levels and ends
# with the ECO'd levels' early sign-off. The ECO lane synthesizes the
# patched sources while the base layouts are built, and waits for each
# level's base flow (after:STEP) before its ECO, so that no two lanes write
# one folder. Every step runs whatever failed before it, a step that needs
# a failed step's output fails in turn, and the last line counts them. Each
# step's log is build/ci/STEP.log.
CI_THREADS := 4
CI_PREPARE := top-sram-views eco-sources $(CHECK_CELLS) build/scan/cells/icg_flavors.v
CI_FUNCTION_STEPS := tile-signoff-function top-signoff-function after:eco-tile-flow eco-tile-equivalence \
	eco-tile-equivalence-selftest
CI_ECO_FUNCTION_STEPS := eco-tile-signoff-function eco-top-signoff-function after:top-flow handoff handoff-selftest
CI_LAYOUT_STEPS := tile-flow top-flow tile-early top-early tile-route-gate top-route-gate gate-cut-selftest \
	tile-equivalence top-equivalence tile-check top-check scan-tile scan-top xcheck-tile xcheck-top \
	checks-selftest gate-selftest pin-timing-selftest after:eco-tile-flow eco-tile-early after:eco-top-flow eco-top-early
CI_ECO_STEPS := eco-tile-synth eco-top-synth after:tile-flow eco-tile-flow \
	after:top-flow eco-top-flow eco-top-equivalence eco-tile-route-gate eco-top-route-gate eco-scan-tile eco-scan-top \
	eco-xcheck-tile eco-xcheck-top eco-vt-mix-tile eco-vt-mix-top eco-utilization-tile eco-utilization-top

# Release 1.3's top waits for the ECO'd tile's views and the base top's
# outline, then builds through detailed routing with its gates, its early
# sign-off and its equivalence.
CI_TOP13_STEPS := after:top-flow after:eco-tile-flow top13-flow top13-route-gate top13-early top13-equivalence

ci:
	@MAKE="$(MAKE)" .ci/lanes --threads $(CI_THREADS) --out build/ci --prepare "$(CI_PREPARE)" \
		function="$(CI_FUNCTION_STEPS)" eco-function="$(CI_ECO_FUNCTION_STEPS)" \
		layout="$(CI_LAYOUT_STEPS)" eco="$(CI_ECO_STEPS)" top13="$(CI_TOP13_STEPS)"

# Every level from its sources to GDS and its hand-off views, then the whole
# sign-off of each level and the project's own checks, the views' read-back
# against the sign-off last. The tile's run stays in its default folder,
# where the top's run looks for its verdict. SIGNOFF_FLAGS=--release runs
# each level's whole sign-off against the release bars.
SIGNOFF_FLAGS ?=

# name, build targets, configurations, checks, the checks' arguments, log
signoff_run = mkdir -p build; : > $(6); failed=""; \
	$(MAKE) --no-print-directory $(2) || failed="$$failed flow"; \
	for level in $(3); do \
		$(SIGNOFF) signoff/$$level.toml $(SIGNOFF_FLAGS) 2>&1 | tee build/signoff_$$level.log; \
		verdict=$$(tail -n 1 build/signoff_$$level.log); \
		echo "$(1): $$level: $$verdict" >> $(6); \
		case "$$verdict" in "SIGNOFF PASS"*) ;; *) failed="$$failed $$level";; esac; \
	done; \
	for check in $(4); do \
		if $(MAKE) --no-print-directory $$check $(5); then \
			echo "$(1): $$check: pass" >> $(6); \
		else \
			echo "$(1): $$check: FAIL" >> $(6); failed="$$failed $$check"; \
		fi; \
	done; \
	cat $(6); \
	if [ -n "$$failed" ]; then echo "$(1): not signed off:$$failed"; exit 1; fi; \
	echo "$(1): every level and check passed"

SIGNOFF_CHECKS := scan-tile scan-top xcheck-tile xcheck-top vt-mix-tile vt-mix-top \
	utilization-tile utilization-top tile-clock-ports flat-timing handoff-check
SIGNOFF_LOG := build/signoff_all.log

SIGNOFF_BUILD := tile-gds tile-views top-gds top-sram-views handoff

signoff-base:
	+@$(call signoff_run,signoff-base,$(SIGNOFF_BUILD),kab_tile kamsack_abe,$(SIGNOFF_CHECKS),FLAT_TILE_SIGNOFF=build/signoff/kab_tile,$(SIGNOFF_LOG))

# Release 1.2: the ECO'd layouts of both levels, their sign-off runs, the
# tile's first since the top's run judges it, and the same checks on them.
# The base tile's views come first, since the top's base flow reads them
# without a rule that makes them.
SIGNOFF_ECO_BUILD := tile-views eco-tile-flow eco-top-flow top-sram-views eco-handoff
SIGNOFF_ECO_CHECKS := eco-scan-tile eco-scan-top eco-xcheck-tile eco-xcheck-top eco-vt-mix-tile eco-vt-mix-top \
	eco-utilization-tile eco-utilization-top eco-scan-links eco-tile-clock-ports eco-flat-timing eco-handoff-check
SIGNOFF_ECO_LOG := build/signoff_eco.log

signoff-eco:
	+@$(call signoff_run,signoff-eco,$(SIGNOFF_ECO_BUILD),kab_tile_eco kamsack_abe_eco,$(SIGNOFF_ECO_CHECKS),,$(SIGNOFF_ECO_LOG))

# Release 1.3: the rebuilt top beside the ECO'd tile, its sign-off, which
# judges its level on the ECO'd tile's run and so waits for that verdict
# when it runs alone, and the same checks with release 1.3's own targets.
SIGNOFF_13_BUILD := eco-tile-flow top13-flow top-sram-views top13-handoff
SIGNOFF_13_CHECKS := top13-scan-shift top13-xcheck top13-vt-mix top13-utilization top13-scan-links \
	top13-tile-clock-ports top13-flat-timing top13-handoff-check top13-targets top13-uncommon top13-pins
SIGNOFF_13_LOG := build/signoff_13.log

signoff-13:
	@for wait in $$(seq 360); do grep -q "^signoff-eco: kab_tile_eco:" $(SIGNOFF_ECO_LOG) 2>/dev/null && break; sleep 30; done
	+@$(call signoff_run,signoff-13,$(SIGNOFF_13_BUILD),kamsack_abe_13,$(SIGNOFF_13_CHECKS),,$(SIGNOFF_13_LOG))

# The three releases in one run: release 1.1's databases, which the ECO
# starts from, release 1.2's ECO'd layouts and release 1.3's rebuilt top.
# Everything is built first, in one make. Release 1.1's sign-off runs and
# checks then go beside release 1.2's and, after those, release 1.3's, so
# that no more than two top-level sign-off runs share the machine's
# memory: with three side by side one of them was killed for want of it.
# Each one's output is in its log.
SIGNOFF_PREPARE := $(SIGNOFF_BUILD) $(SIGNOFF_ECO_BUILD) $(SIGNOFF_13_BUILD) $(CHECK_CELLS) build/scan/cells/icg_flavors.v

signoff:
	@mkdir -p build; failed=""; rm -f $(SIGNOFF_ECO_LOG); \
	$(MAKE) --no-print-directory $(SIGNOFF_PREPARE) || failed="$$failed flow"; \
	rm -f build/signoff_later.failed; \
	$(MAKE) --no-print-directory signoff-base > build/signoff_base.out 2>&1 & base=$$!; \
	{ $(MAKE) --no-print-directory signoff-eco > build/signoff_eco.out 2>&1 || echo 1.2 >> build/signoff_later.failed; \
	  $(MAKE) --no-print-directory signoff-13 > build/signoff_13.out 2>&1 || echo 1.3 >> build/signoff_later.failed; } & later=$$!; \
	wait $$base || failed="$$failed 1.1"; \
	wait $$later; \
	if [ -s build/signoff_later.failed ]; then failed="$$failed $$(cat build/signoff_later.failed | tr '\n' ' ')"; fi; \
	cat $(SIGNOFF_LOG) $(SIGNOFF_ECO_LOG) $(SIGNOFF_13_LOG); \
	if [ -n "$$failed" ]; then echo "signoff: not signed off:$$failed"; exit 1; fi; \
	echo "signoff: all three releases passed"
