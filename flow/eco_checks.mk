# Release 1.2: the project's checks and the hand-off set on the ECO'd
# layouts, each the base check pointed at the ECO's files

ECO_CHECKS := $(ECO)/checks
ECO_TILE_SIGNOFF ?= build/signoff/kab_tile_eco
ECO_TOP_SIGNOFF ?= build/signoff/kamsack_abe_eco

# sign-off of the patched sources
.PHONY: eco-tile-signoff-function eco-top-signoff-function eco-tile-early eco-top-early
eco-tile-signoff-function: eco-sources
	$(SIGNOFF) signoff/kab_tile_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff_tile_eco_function

eco-top-signoff-function: eco-sources top-sram-views
	$(SIGNOFF) signoff/kamsack_abe_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff_top_eco_function

# early sign-off on the ECO'd DEFs
eco-tile-early: eco-tile
	$(SIGNOFF) signoff/kab_tile_eco.toml --early $(ECO_TILE)/eco/eco.def --out build/signoff_tile_eco_early

eco-top-early: eco-top eco-tile-views top-sram-views
	$(SIGNOFF) signoff/kamsack_abe_eco.toml --early $(ECO_TOP)/eco/eco.def --out build/signoff_top_eco_early

# Route gates on the ECO'd databases, each with the DRC report of its ECO
# stage's incremental route
.PHONY: eco-tile-route-gate eco-top-route-gate
eco-tile-route-gate: eco-tile
	$(MAKE) --no-print-directory tile-route-gate ROUTE_GATE=$(ECO)/gate \
		TILE_GATE_IN=$(ECO_TILE)/eco/eco.odb TILE_GATE_DRC=$(ECO_TILE)/eco/drc.rpt

eco-top-route-gate: eco-top eco-tile-views
	$(MAKE) --no-print-directory top-route-gate ROUTE_GATE=$(ECO)/gate TOP_GATE_IN=$(ECO_TOP)/eco/eco.odb \
		TOP_GATE_DRC=$(ECO_TOP)/eco/drc.rpt TOP_TILE_LEF=$(ECO_TILE)/views/lef/kab_tile.lef \
		TOP_TILE_LIB_SLOW=$(ECO_TILE)/views/slow/kab_tile_SS.lib TOP_TILE_LIB_FAST=$(ECO_TILE)/views/fast/kab_tile_FF.lib

# Scan shift and four-state runs, on the patched sources and the ECO'd
# netlists, each in a folder of its own
ECO_CHECK_NETLISTS = CHECK_TILE_NETLIST=$(ECO_TILE_NETLIST) CHECK_TOP_NETLIST=$(ECO_TOP_NETLIST) \
	CHECK_PACKAGE=$(ECO_SRC)/rtl/kab_pkg.sv

.PHONY: eco-scan-tile eco-scan-top eco-xcheck-tile eco-xcheck-top
eco-scan-tile: eco-tile
	$(MAKE) --no-print-directory scan-tile $(ECO_CHECK_NETLISTS) SCAN_OUT=$(ECO)/scan

eco-scan-top: eco-tile eco-top
	$(MAKE) --no-print-directory scan-top $(ECO_CHECK_NETLISTS) SCAN_OUT=$(ECO)/scan

eco-xcheck-tile: eco-sources eco-tile
	$(MAKE) --no-print-directory xcheck-tile $(ECO_CHECK_NETLISTS) XCHECK_OUT=$(ECO)/xcheck \
		XCHECK_TILE_RTL="$(ECO_TILE_RTL)"

eco-xcheck-top: eco-sources eco-tile eco-top
	$(MAKE) --no-print-directory xcheck-top $(ECO_CHECK_NETLISTS) XCHECK_OUT=$(ECO)/xcheck \
		XCHECK_TOP_RTL="$(ECO_TOP_RTL)"

# Vt mix and utilization of the ECO'd layouts
.PHONY: eco-vt-mix-tile eco-vt-mix-top eco-utilization-tile eco-utilization-top
eco-vt-mix-tile: eco-tile
	$(MAKE) --no-print-directory vt-mix-tile VT_MIX_TILE_NETLIST=$(ECO_TILE_NETLIST)

eco-vt-mix-top: eco-top
	$(MAKE) --no-print-directory vt-mix-top VT_MIX_TOP_NETLIST=$(ECO_TOP_NETLIST)

eco-utilization-tile: eco-tile
	$(MAKE) --no-print-directory utilization-tile UTILIZATION_TILE_DEF=$(ECO_TILE)/eco/eco.def

eco-utilization-top: eco-top eco-tile-views
	$(MAKE) --no-print-directory utilization-top UTILIZATION_TOP_DEF=$(ECO_TOP)/eco/eco.def \
		UTILIZATION_TOP_LEFS="$(ECO_TOP_LEFS)"

# Hold buffers on scan links, standing in each ECO'd DEF against the
# recovered DEF of release 1.1, both counted from the level's scan DEF. The
# ECO must bring none of 1.1's back: its own repair may add at most one for
# each link that it makes, one a new flop, and its buffers add to those that
# it kept.
ECO_SCAN_LINKS := $(ECO_CHECKS)/scan_links
ECO_SCAN_LINKS_BASE_tile ?= $(TILE)/recover/recovered.def
ECO_SCAN_LINKS_BASE_top ?= $(TOP)/recover/recovered.def
ECO_SCAN_LINKS_ECO_tile ?= $(ECO_TILE)/eco/eco.def
ECO_SCAN_LINKS_ECO_top ?= $(ECO_TOP)/eco/eco.def

# level, name, DEF
scan_link_count = python3 flow/common/cell_growth.py $(if $(filter tile,$(1)),$(TILE),$(TOP))/scan/scan.def $(3) \
	--names scan $(2) > $(ECO_SCAN_LINKS)/$(1)_$(2).txt && \
	awk '/^standing in / { standing = 1; next } standing && /hold buffers on scan links/ { count += $$NF } \
	END { if (!standing) exit 1; print count + 0 }' $(ECO_SCAN_LINKS)/$(1)_$(2).txt

# level
scan_link_check = base=$$($(call scan_link_count,$(1),base,$(ECO_SCAN_LINKS_BASE_$(1)))); \
	eco=$$($(call scan_link_count,$(1),eco,$(ECO_SCAN_LINKS_ECO_$(1)))); \
	if [ -z "$$base" ] || [ -z "$$eco" ]; then \
		echo "FAIL  $(1) hold buffers on scan links could not be counted, see $(ECO_SCAN_LINKS)"; failed="$$failed $(1)"; \
	elif ! links=$$(awk '/^new registers/ { print $$3; found = 1 } END { exit !found }' $(ECO)/$(1)/cones/cones.txt); then \
		echo "FAIL  $(1) new flops could not be read from $(ECO)/$(1)/cones/cones.txt"; failed="$$failed $(1)"; \
	elif [ $$eco -gt $$((base + links)) ]; then \
		echo "FAIL  $(1) hold buffers on scan links: $$eco after the ECO, $$base before, $$links new links"; failed="$$failed $(1)"; \
	else echo "PASS  $(1) hold buffers on scan links: $$eco after the ECO, $$base before, $$links new links"; fi;

.PHONY: eco-scan-links
eco-scan-links: eco-tile eco-top
	@rm -rf $(ECO_SCAN_LINKS) && mkdir -p $(ECO_SCAN_LINKS)
	@failed=""; $(foreach level,tile top,$(call scan_link_check,$(level))) \
	if [ -n "$$failed" ]; then echo "scan links: failed in$$failed"; exit 1; fi; \
	echo "scan links: 0 failed"

# Clock arrival at the ECO'd tiles' registers, from the ECO'd databases and
# the ECO'd tile's views
.PHONY: eco-tile-clock-ports
eco-tile-clock-ports: eco-tile eco-tile-views eco-top
	$(MAKE) --no-print-directory tile-clock-ports CLOCK_PORTS_OUT=$(ECO_CHECKS)/tile_clock_ports \
		CLOCK_PORTS_TILE_DB=$(ECO_TILE)/eco/eco.odb CLOCK_PORTS_DB=$(ECO_TOP)/eco/eco.odb \
		CLOCK_PORTS_EXTRACTED=%/eco/eco.odb CLOCK_PORTS_TILE_VIEWS=$(ECO_TILE)/views \
		CLOCK_PORTS_LEVEL_LEFS="$(ECO_TOP_LEFS)"

# flat timing with the netlists and parasitics of both ECO sign-off runs
.PHONY: eco-flat-timing
eco-flat-timing:
	$(MAKE) --no-print-directory flat-timing FLAT_OUT=$(ECO_CHECKS)/flat_timing \
		FLAT_TOP_SIGNOFF=$(ECO_TOP_SIGNOFF) FLAT_TILE_SIGNOFF=$(ECO_TILE_SIGNOFF)

# hand-off views of the ECO'd layouts
ECO_HANDOFF := $(ECO)/handoff
ECO_TOP_VIEWS_ENV = $(call eco_tile_views,$(TOP_LAYOUT_ENV))

.PHONY: eco-tile-spef eco-top-spef eco-top-abstract eco-top-views eco-tile-sdc eco-top-sdc eco-handoff
eco-tile-spef: eco-tile
	$(STAGE) $(ECO_TILE)/views/spef --inputs $(ECO_TILE)/eco/eco.odb flow/common/extract.tcl \
		--outputs kab_tile.spef -- env $(LAYOUT_ENV) FLOW_IN=$(ECO_TILE)/eco/eco.odb \
		FLOW_OUT=$(ECO_TILE)/views/spef FLOW_NAME=kab_tile $(ROUTER) flow/common/extract.tcl

eco-top-spef: eco-top
	$(STAGE) $(ECO_TOP)/views/spef --inputs $(ECO_TOP)/eco/eco.odb flow/common/extract.tcl \
		--outputs kamsack_abe.spef -- env $(ECO_TOP_VIEWS_ENV) FLOW_IN=$(ECO_TOP)/eco/eco.odb \
		FLOW_OUT=$(ECO_TOP)/views/spef FLOW_NAME=kamsack_abe $(ROUTER) flow/common/extract.tcl

# As for the base top, the abstract's obstructions are clipped to the L.
eco-top-abstract: eco-top
	$(STAGE) $(ECO_TOP)/views/abstract --inputs $(ECO_TOP)/eco/eco.odb flow/top/abstract.tcl \
		$(ECO_TILE)/views/lef/kab_tile.lef --outputs kamsack_abe.lef -- env $(ECO_TOP_VIEWS_ENV) \
		FLOW_IN=$(ECO_TOP)/eco/eco.odb FLOW_OUT=$(ECO_TOP)/views/abstract $(ROUTER) flow/top/abstract.tcl
	$(STAGE) $(ECO_TOP)/views/lef --inputs $(ECO_TOP)/views/abstract/kamsack_abe.lef $(ECO_TOP)/eco/eco.def \
		flow/common/abstract_outline.py --outputs kamsack_abe.lef -- python3 flow/common/abstract_outline.py \
		$(ECO_TOP)/views/abstract/kamsack_abe.lef --def $(ECO_TOP)/eco/eco.def --out $(ECO_TOP)/views/lef/kamsack_abe.lef

$(ECO_TOP)/views/kamsack_abe_views.sdc: $(TOP_SDC_FUNC)
	@mkdir -p $(@D)
	{ echo "# generated from $(TOP_SDC_FUNC) by flow/eco_checks.mk, without driving cells"; \
	  grep -v set_driving_cell $(TOP_SDC_FUNC); } > $@

ECO_TOP_VIEW_LIBS_slow = $(TOP_LIBS_SLOW) $(TOP_MACRO_LIBS) $(ECO_TILE)/views/slow/kab_tile_SS.lib
ECO_TOP_VIEW_LIBS_typical = $(TOP_LIBS_TYPICAL) $(TOP_MACRO_LIBS) $(ECO_TILE)/views/typical/kab_tile_TT.lib
ECO_TOP_VIEW_LIBS_fast = $(TOP_LIBS_FAST) $(TOP_MACRO_LIBS) $(ECO_TILE)/views/fast/kab_tile_FF.lib

eco-top-views: eco-top-spef eco-top-abstract eco-tile-views $(ECO_TOP)/views/kamsack_abe_views.sdc
	$(foreach corner,$(TILE_CORNERS),$(STAGE) $(ECO_TOP)/views/$(corner) \
		--inputs $(ECO_TOP)/eco/eco.odb $(ECO_TOP)/views/spef/kamsack_abe.spef flow/top/timing_model.tcl \
		$(ECO_TOP)/views/kamsack_abe_views.sdc $(ECO_TOP_VIEW_LIBS_$(corner)) \
		--outputs kamsack_abe_$(TILE_CORNER_NAME_$(corner)).lib -- env $(ECO_TOP_VIEWS_ENV) \
		FLOW_LIBS="$(ECO_TOP_VIEW_LIBS_$(corner))" FLOW_SDC=$(ECO_TOP)/views/kamsack_abe_views.sdc \
		FLOW_SPEF=$(ECO_TOP)/views/spef/kamsack_abe.spef FLOW_CORNER=$(TILE_CORNER_NAME_$(corner)) \
		FLOW_IN=$(ECO_TOP)/eco/eco.odb FLOW_OUT=$(ECO_TOP)/views/$(corner) \
		$(ROUTER) flow/top/timing_model.tcl &&) true

eco-tile-sdc: eco-tile-spef
	$(foreach corner,$(TILE_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc_stage,kab_tile,$(ECO_TILE),$(mode),$(corner),$(ECO_TILE_NETLIST)) &&) \
		$(call handoff_views_sdc,kab_tile,$(ECO_TILE),$(corner)) &&) true

eco-top-sdc: eco-top-spef eco-tile-views
	$(foreach corner,$(TILE_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc_stage,kamsack_abe,$(ECO_TOP),$(mode),$(corner),$(ECO_TOP_NETLIST),$(ECO_TILE)/views) &&) \
		$(call handoff_views_sdc,kamsack_abe,$(ECO_TOP),$(corner)) &&) true

ECO_HANDOFF_ENTRIES = $(call handoff_entries,kab_tile,$(ECO_TILE),$(ECO_TILE_NETLIST)) \
	$(call handoff_entries,kamsack_abe,$(ECO_TOP),$(ECO_TOP_NETLIST))
ECO_HANDOFF_SOURCES = $(foreach index,$(shell seq 4 5 $(words $(ECO_HANDOFF_ENTRIES))),$(word $(index),$(ECO_HANDOFF_ENTRIES)))
ECO_HANDOFF_NOTES = $(subst "The recovered netlist.","The netlist of the release 1.2 ECO on the recovered layout.",$(HANDOFF_NOTES))

eco-handoff: eco-tile-gds eco-tile-views eco-tile-spef eco-tile-sdc eco-top-gds eco-top-views eco-top-sdc
	$(STAGE) $(ECO_HANDOFF) --inputs $(ECO_HANDOFF_SOURCES) flow/common/handoff.py --outputs manifest.json manifest.txt \
		-- python3 flow/common/handoff.py --out $(ECO_HANDOFF) --commit $(HANDOFF_COMMIT) \
		--changes $(HANDOFF_CHANGES) --entries $(ECO_HANDOFF_ENTRIES) $(ECO_HANDOFF_NOTES)
	@cat $(ECO_HANDOFF)/manifest.txt

# The read-back finds each level's sign-off run under the level's name, so
# the ECO runs are linked there under the base names.
ECO_HANDOFF_SIGNOFF := $(ECO_CHECKS)/handoff_signoff

.PHONY: eco-handoff-check
eco-handoff-check:
	@rm -rf $(ECO_HANDOFF_SIGNOFF) && mkdir -p $(ECO_HANDOFF_SIGNOFF)
	@ln -s $(abspath $(ECO_TILE_SIGNOFF)) $(ECO_HANDOFF_SIGNOFF)/kab_tile
	@ln -s $(abspath $(ECO_TOP_SIGNOFF)) $(ECO_HANDOFF_SIGNOFF)/kamsack_abe
	$(MAKE) --no-print-directory handoff-check HANDOFF=$(ECO_HANDOFF) HANDOFF_CHECK=$(ECO_CHECKS)/handoff \
		HANDOFF_SIGNOFF=$(ECO_HANDOFF_SIGNOFF) HANDOFF_TILE_DEF=$(ECO_TILE)/eco/eco.def \
		HANDOFF_TOP_DEF=$(ECO_TOP)/eco/eco.def
