# Kamsack-ABE: synthesis, layout, views and checks for the tile and the top

.DEFAULT_GOAL := help
SHELL := /bin/bash

include tools/tools.mk
include flow/tile.mk
-include flow/top.mk

TOP_PLACED_DEF ?= build/top/place/placed.def
TOP_OUTLINE ?= build/top/outline.json

.PHONY: help top-signoff-function top-early-signoff top-floorplan-check ci
help:
	@echo "tile:  tile-synth tile-floorplan tile-power-grid tile-scan tile-global-place tile-place"
	@echo "       tile-picture tile-views tile-check tile-early tile-equivalence tile-signoff-function tile-flow"
	@echo "top:   top-flow top-equivalence top-signoff-function top-early-signoff top-floorplan-check"
	@echo "all:   ci"

# top sign-off runs and floorplan check
top-signoff-function:
	$(SIGNOFF) signoff/kamsack_abe.toml --only lock,design,bench --out build/signoff_top_function

top-early-signoff:
	$(SIGNOFF) signoff/kamsack_abe.toml --early $(TOP_PLACED_DEF) --out build/signoff_top_early

top-floorplan-check: tile-views
	python3 flow/check_floorplan.py --settings $(TILE_SETTINGS) --def $(TILE)/place/placed.def --lef $(TILE_LEFS) \
		--top-def $(TOP_PLACED_DEF) --top-settings flow/top/settings.toml --top-outline $(TOP_OUTLINE) \
		--block-lef $(TILE)/views/lef/kab_tile.lef --top-lef $(wildcard $(PLATFORM)/lef/fake*.lef)

# Every step runs, whatever failed before it, and the last line counts them.
CI_STEPS := tile-signoff-function top-signoff-function tile-flow top-flow tile-early top-early-signoff \
	tile-equivalence top-equivalence tile-check top-floorplan-check

ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
		echo "ci: $$step"; \
		if $(MAKE) --no-print-directory $$step; then \
			passed=$$((passed + 1)); \
		else \
			failed=$$((failed + 1)); failures="$$failures $$step"; \
		fi; \
	done; \
	if [ $$failed -gt 0 ]; then echo "ci: failed:$$failures"; fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
