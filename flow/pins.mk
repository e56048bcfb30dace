# Timing and places of the pins of both levels, as the integration notes give them

PINS := build/pins
# The views give clock-to-output and insertion at nominal delay, so they are
# read with the constraints' 5% on-chip variation, as the sign-off times them.
PIN_TIMING := python3 flow/common/pin_timing.py --ocv 0.05
PIN_EDGES := python3 flow/common/pin_edges.py
PIN_CASES := tests/cases/pin_timing

# Views under report. The top's come from the hand-off, the tile's from its
# own flow. Either can be pointed at a copy.
PINS_TILE_VIEWS ?= $(TILE)/views/slow/kab_tile_SS.lib $(TILE)/views/fast/kab_tile_FF.lib
PINS_TILE_LEF ?= $(TILE)/views/lef/kab_tile.lef
PINS_TOP_VIEWS ?= $(foreach corner,SS FF,$(firstword $(wildcard build/handoff/kamsack_abe_$(corner).lib \
	build/handoff/*/kamsack_abe_$(corner).lib)))
PINS_TOP_DEF ?= $(TOP)/recover/recovered.def

.PHONY: pins-tile pins-top pin-timing-selftest

pins-tile:
	@mkdir -p $(PINS)
	$(PIN_TIMING) $(PINS_TILE_VIEWS) > $(PINS)/tile_timing.txt
	$(PIN_TIMING) --rst $(PINS_TILE_VIEWS) > $(PINS)/tile_timing.rst
	$(PIN_EDGES) --lef $(PINS_TILE_LEF) > $(PINS)/tile_edges.txt
	@cat $(PINS)/tile_timing.txt $(PINS)/tile_edges.txt

pins-top:
	@mkdir -p $(PINS)
	@if [ "$(words $(PINS_TOP_VIEWS))" != 2 ]; then \
		echo "pins-top: no SS and FF views of the top under build/handoff (make handoff writes them)"; exit 1; fi
	$(PIN_TIMING) $(PINS_TOP_VIEWS) > $(PINS)/top_timing.txt
	$(PIN_TIMING) --rst $(PINS_TOP_VIEWS) > $(PINS)/top_timing.rst
	$(PIN_EDGES) --def $(PINS_TOP_DEF) > $(PINS)/top_edges.txt
	$(PIN_EDGES) --rst --def $(PINS_TOP_DEF) > $(PINS)/top_edges.rst
	@cat $(PINS)/top_timing.txt $(PINS)/top_edges.txt

# Both scripts must fail on a view they cannot read, on an arc they do not
# understand and on a pin that lies on no edge, each with its own verdict.
PIN_SELFTEST := $(PINS)/selftest
pins_expect_failure = if $(2) > $(PIN_SELFTEST)/$(1).log 2>&1; then \
		echo "pin-timing-selftest: $(1) passed a bad input"; exit 1; \
	elif ! grep -q -E '$(3)' $(PIN_SELFTEST)/$(1).log; then \
		echo "pin-timing-selftest: $(1) stopped without its verdict, see $(PIN_SELFTEST)/$(1).log"; exit 1; \
	else echo "pin-timing-selftest: $(1) failed as it should"; fi

pin-timing-selftest:
	@mkdir -p $(PIN_SELFTEST)
	@$(PIN_TIMING) $(PIN_CASES)/good.lib > $(PIN_SELFTEST)/good.log 2>&1 \
		|| { echo "pin-timing-selftest: the good view failed, see $(PIN_SELFTEST)/good.log"; exit 1; }
	@grep -q -E '^  d\[1:0\] +clk +2 +-10\.0 \(d\[0\]\) +100\.0 \(d\[1\]\)$$' $(PIN_SELFTEST)/good.log \
		|| { echo "pin-timing-selftest: the good view read wrong, see $(PIN_SELFTEST)/good.log"; exit 1; }
	@echo "pin-timing-selftest: the good view read as it should"
	@$(call pins_expect_failure,truncated,$(PIN_TIMING) $(PIN_CASES)/truncated.lib,^pin timing: could not read: .*end of file)
	@$(call pins_expect_failure,combinational,$(PIN_TIMING) $(PIN_CASES)/combinational.lib,^pin timing: could not read: .*combinational is not understood)
	@$(call pins_expect_failure,missing,$(PIN_TIMING) $(PIN_SELFTEST)/missing.lib,^pin timing: could not read)
	@$(call pins_expect_failure,pin_inside,$(PIN_EDGES) --lef $(PIN_CASES)/pin_inside.lef,^pin edges: could not read: pin q .* lies on no edge)
