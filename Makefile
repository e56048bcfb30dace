# Kamsack-ABE: synthesis, layout, views and checks for the tile and the top

.DEFAULT_GOAL := help
SHELL := /bin/bash

include tools/tools.mk
include flow/tile.mk
-include flow/top.mk

.PHONY: help
help:
	@echo "tile:  tile-synth tile-floorplan tile-power-grid tile-scan tile-global-place tile-place"
	@echo "       tile-picture tile-views tile-check tile-early tile-equivalence tile-flow"
	@echo "all:   ci"
