# Release 1.3: the project's checks and the hand-off set on the rebuilt top,
# each the base check pointed at the 1.3 files, with release 1.2's ECO'd tile

TOP13_CHECKS := $(TOP13)/checks
TOP13_NETLIST ?= $(TOP13)/recover/recovered.v
TOP13_SIGNOFF ?= build/signoff/kamsack_abe_13

# early sign-off on the recovered DEF
.PHONY: top13-early top13-route-gate
top13-early: top13-recover eco-tile-views top-sram-views
	$(SIGNOFF) signoff/kamsack_abe_13.toml --early $(TOP13)/recover/recovered.def --out build/signoff_top13_early

# route gate, with the DRC report of the route stage
top13-route-gate: top13-recover eco-tile-views
	$(MAKE) --no-print-directory top-route-gate ROUTE_GATE=$(TOP13)/gate TOP_GATE_IN=$(TOP13)/recover/recovered.odb \
		TOP_GATE_DRC=$(TOP13_REPAIR)/drc.rpt TOP_TILE_LEF=$(ECO_TILE)/views/lef/kab_tile.lef \
		TOP_TILE_LIB_SLOW=$(ECO_TILE)/views/slow/kab_tile_SS.lib TOP_TILE_LIB_FAST=$(ECO_TILE)/views/fast/kab_tile_FF.lib

# Scan shift and four-state runs of the top, with the ECO'd tile under it.
# top13-scan is the layout's scan stage, so the shift run has a name and a
# folder of its own.
TOP13_CHECK_NETLISTS = CHECK_TILE_NETLIST=$(ECO_TILE_NETLIST) CHECK_TOP_NETLIST=$(TOP13_NETLIST) \
	CHECK_PACKAGE=$(ECO_SRC)/rtl/kab_pkg.sv

.PHONY: top13-scan-shift top13-xcheck
top13-scan-shift: eco-sources eco-tile top13-recover
	$(MAKE) --no-print-directory scan-top $(TOP13_CHECK_NETLISTS) SCAN_OUT=$(TOP13)/scan_shift

top13-xcheck: eco-sources eco-tile top13-recover
	$(MAKE) --no-print-directory xcheck-top $(TOP13_CHECK_NETLISTS) XCHECK_OUT=$(TOP13)/xcheck \
		XCHECK_TOP_RTL="$(ECO_TOP_RTL)"

# Vt mix and utilization
.PHONY: top13-vt-mix top13-utilization
top13-vt-mix: top13-recover
	$(MAKE) --no-print-directory vt-mix-top VT_MIX_TOP_NETLIST=$(TOP13_NETLIST)

top13-utilization: top13-recover eco-tile-views
	$(MAKE) --no-print-directory utilization-top UTILIZATION_TOP_DEF=$(TOP13)/recover/recovered.def \
		UTILIZATION_TOP_LEFS="$(ECO_TOP_LEFS)"

# Hold buffers on scan links, each top's counted against its own scan DEF.
# The 1.3 top must stand with fewer of them than release 1.2's ECO'd top.
TOP13_SCAN_LINKS := $(TOP13_CHECKS)/scan_links
TOP13_SCAN_LINKS_SCAN_12 ?= $(TOP)/scan/scan.def
TOP13_SCAN_LINKS_DEF_12 ?= $(ECO_TOP)/eco/eco.def
TOP13_SCAN_LINKS_SCAN_13 ?= $(TOP13)/scan/scan.def
TOP13_SCAN_LINKS_DEF_13 ?= $(TOP13)/recover/recovered.def

# release
top13_scan_link_count = python3 flow/common/cell_growth.py $(TOP13_SCAN_LINKS_SCAN_$(1)) $(TOP13_SCAN_LINKS_DEF_$(1)) \
	--names scan release_$(1) > $(TOP13_SCAN_LINKS)/release_$(1).txt && \
	awk '/^standing in / { standing = 1; next } standing && /hold buffers on scan links/ { count += $$NF } \
	END { if (!standing) exit 1; print count + 0 }' $(TOP13_SCAN_LINKS)/release_$(1).txt

.PHONY: top13-scan-links
top13-scan-links: eco-top top13-recover
	@rm -rf $(TOP13_SCAN_LINKS) && mkdir -p $(TOP13_SCAN_LINKS)
	@before=$$($(call top13_scan_link_count,12)); after=$$($(call top13_scan_link_count,13)); \
	figures="$${after:-not counted} in release 1.3, $${before:-not counted} in release 1.2"; \
	if [ -z "$$before" ] || [ -z "$$after" ]; then \
		echo "FAIL  top hold buffers on scan links: $$figures, see $(TOP13_SCAN_LINKS)"; exit 1; \
	elif [ $$after -ge $$before ]; then \
		echo "FAIL  top hold buffers on scan links: $$figures"; exit 1; \
	fi; \
	echo "PASS  top hold buffers on scan links: $$figures"

# Clock arrival at the tiles' registers. The 1.3 top's recovered database
# is extracted by its name, and the ECO'd tile's by the pattern.
.PHONY: top13-tile-clock-ports
top13-tile-clock-ports: eco-tile eco-tile-views top13-recover
	$(MAKE) --no-print-directory tile-clock-ports CLOCK_PORTS_OUT=$(TOP13_CHECKS)/tile_clock_ports \
		CLOCK_PORTS_TILE_DB=$(ECO_TILE)/eco/eco.odb CLOCK_PORTS_DB=$(TOP13)/recover/recovered.odb \
		CLOCK_PORTS_EXTRACTED=%/eco/eco.odb CLOCK_PORTS_TILE_VIEWS=$(ECO_TILE)/views \
		CLOCK_PORTS_LEVEL_LEFS="$(ECO_TOP_LEFS)"

# flat timing with the netlists and parasitics of the 1.3 top's and the
# ECO'd tile's sign-off runs, with the port budgets counted from a top
# register, as in the sign-off (flat-timing-top-reference below). Under the
# mode constraints themselves the helper picks its reference among the
# tiles' registers too, since the flat netlist holds them: on the release
# run of b63a864 a register in tile 5 at 773 ps at SS, 73 ps after the
# top's own mean, from which no budget of the sign-off or the hand-off
# counts. That reading, the one of releases 1.1 and 1.2, stays available
# as top13-flat-timing-helper.
.PHONY: top13-flat-timing top13-flat-timing-helper
top13-flat-timing:
	$(MAKE) --no-print-directory flat-timing-top-reference FLAT_REF_OUT=$(TOP13_CHECKS)/flat_timing \
		FLAT_REF_TOP_SIGNOFF=$(TOP13_SIGNOFF)

top13-flat-timing-helper:
	$(MAKE) --no-print-directory flat-timing FLAT_OUT=$(TOP13_CHECKS)/flat_timing_helper \
		FLAT_TOP_SIGNOFF=$(TOP13_SIGNOFF) FLAT_TILE_SIGNOFF=$(ECO_TILE_SIGNOFF)

# Flat timing with the port budgets of a top: stand-alone constraints are
# written by the hand-off's script on a sign-off run's top netlist and
# parasitics, the tile as its model, so that the helper picks its
# reference among the top's own registers as the sign-off does, and the
# flat netlist is timed under them. For release 1.2's top:
# FLAT_REF_TOP_SIGNOFF=build/signoff/kamsack_abe_eco
# FLAT_REF_OUT=build/eco/checks/flat_timing_top_reference.
FLAT_REF_OUT ?= $(TOP13_CHECKS)/flat_timing_top_reference
FLAT_REF_TOP_SIGNOFF ?= $(TOP13_SIGNOFF)
FLAT_REF_CORNERS := slow fast

# mode, corner
flat_ref_sdc_stage = $(STAGE) $(FLAT_REF_OUT)/sdc/$(1)_$(TILE_CORNER_NAME_$(2)) \
	--inputs $(FLAT_REF_TOP_SIGNOFF)/layout/final.v $(FLAT_REF_TOP_SIGNOFF)/parasitics/$(TILE_CORNER_NAME_$(2)).spef \
	constraints/kamsack_abe_$(1).sdc flow/common/handoff_sdc.tcl $(call handoff_sdc_libs_kamsack_abe,$(2),$(ECO_TILE)/views) \
	--outputs kamsack_abe_$(1)_$(TILE_CORNER_NAME_$(2)).sdc -- \
	env SDC_LIBS="$(call handoff_sdc_libs_kamsack_abe,$(2),$(ECO_TILE)/views)" \
	SDC_NETLIST=$(FLAT_REF_TOP_SIGNOFF)/layout/final.v SDC_TOP=kamsack_abe \
	SDC_SPEF=$(FLAT_REF_TOP_SIGNOFF)/parasitics/$(TILE_CORNER_NAME_$(2)).spef \
	SDC_IN=constraints/kamsack_abe_$(1).sdc SDC_CORNER=$(TILE_CORNER_NAME_$(2)) \
	SDC_OUT=$(FLAT_REF_OUT)/sdc/$(1)_$(TILE_CORNER_NAME_$(2))/kamsack_abe_$(1)_$(TILE_CORNER_NAME_$(2)).sdc \
	$(HANDOFF_SDC_TIMER_$(1)) flow/common/handoff_sdc.tcl

.PHONY: flat-timing-top-reference
flat-timing-top-reference: eco-tile-views
	$(foreach corner,$(FLAT_REF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(call flat_ref_sdc_stage,$(mode),$(corner)) &&)) true
	@grep -h '^#   core_clk' $(foreach corner,SS FF,$(foreach mode,$(HANDOFF_MODES),$(FLAT_REF_OUT)/sdc/$(mode)_$(corner)/kamsack_abe_$(mode)_$(corner).sdc))
	$(MAKE) --no-print-directory flat-timing FLAT_OUT=$(FLAT_REF_OUT)/flat FLAT_TOP_SIGNOFF=$(FLAT_REF_TOP_SIGNOFF) \
		FLAT_TILE_SIGNOFF=$(ECO_TILE_SIGNOFF) FLAT_SDC_DIR=$(FLAT_REF_OUT)/sdc

# hand-off views of the 1.3 top
TOP13_HANDOFF := $(TOP13)/handoff

.PHONY: top13-spef top13-abstract top13-views top13-sdc top13-handoff
top13-spef: top13-recover
	$(STAGE) $(TOP13)/views/spef --inputs $(TOP13)/recover/recovered.odb flow/common/extract.tcl \
		--outputs kamsack_abe.spef -- env $(ECO_TOP_VIEWS_ENV) FLOW_IN=$(TOP13)/recover/recovered.odb \
		FLOW_OUT=$(TOP13)/views/spef FLOW_NAME=kamsack_abe $(ROUTER) flow/common/extract.tcl

# As for the base top, the abstract's obstructions are clipped to the L.
top13-abstract: top13-recover eco-tile-views
	$(STAGE) $(TOP13)/views/abstract --inputs $(TOP13)/recover/recovered.odb flow/top/abstract.tcl \
		$(ECO_TILE)/views/lef/kab_tile.lef --outputs kamsack_abe.lef -- env $(ECO_TOP_VIEWS_ENV) \
		FLOW_IN=$(TOP13)/recover/recovered.odb FLOW_OUT=$(TOP13)/views/abstract $(ROUTER) flow/top/abstract.tcl
	$(STAGE) $(TOP13)/views/lef --inputs $(TOP13)/views/abstract/kamsack_abe.lef $(TOP13)/recover/recovered.def \
		flow/common/abstract_outline.py --outputs kamsack_abe.lef -- python3 flow/common/abstract_outline.py \
		$(TOP13)/views/abstract/kamsack_abe.lef --def $(TOP13)/recover/recovered.def --out $(TOP13)/views/lef/kamsack_abe.lef

$(TOP13)/views/kamsack_abe_views.sdc: $(TOP_SDC_FUNC)
	@mkdir -p $(@D)
	{ echo "# generated from $(TOP_SDC_FUNC) by flow/top13_checks.mk, without driving cells"; \
	  grep -v set_driving_cell $(TOP_SDC_FUNC); } > $@

top13-views: top13-spef top13-abstract eco-tile-views $(TOP13)/views/kamsack_abe_views.sdc
	$(foreach corner,$(TILE_CORNERS),$(STAGE) $(TOP13)/views/$(corner) \
		--inputs $(TOP13)/recover/recovered.odb $(TOP13)/views/spef/kamsack_abe.spef flow/top/timing_model.tcl flow/top13/timing_model.tcl \
		$(TOP13)/views/kamsack_abe_views.sdc $(ECO_TOP_VIEW_LIBS_$(corner)) \
		--outputs kamsack_abe_$(TILE_CORNER_NAME_$(corner)).lib -- env $(ECO_TOP_VIEWS_ENV) \
		FLOW_LIBS="$(ECO_TOP_VIEW_LIBS_$(corner))" FLOW_SDC=$(TOP13)/views/kamsack_abe_views.sdc \
		FLOW_SPEF=$(TOP13)/views/spef/kamsack_abe.spef FLOW_CORNER=$(TILE_CORNER_NAME_$(corner)) \
		FLOW_IN=$(TOP13)/recover/recovered.odb FLOW_OUT=$(TOP13)/views/$(corner) \
		$(ROUTER) flow/top13/timing_model.tcl &&) true

top13-sdc: top13-spef eco-tile-views
	$(foreach corner,$(TILE_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc_stage,kamsack_abe,$(TOP13),$(mode),$(corner),$(TOP13_NETLIST),$(ECO_TILE)/views) &&) \
		$(call handoff_views_sdc,kamsack_abe,$(TOP13),$(corner)) &&) true

TOP13_HANDOFF_ENTRIES = $(call handoff_entries,kab_tile,$(ECO_TILE),$(ECO_TILE_NETLIST)) \
	$(call handoff_entries,kamsack_abe,$(TOP13),$(TOP13_NETLIST))
TOP13_HANDOFF_SOURCES = $(foreach index,$(shell seq 4 5 $(words $(TOP13_HANDOFF_ENTRIES))),$(word $(index),$(TOP13_HANDOFF_ENTRIES)))
TOP13_HANDOFF_NOTES = $(subst --note "*:netlist" "The recovered netlist.",,$(HANDOFF_NOTES)) \
	--note "kab_tile:netlist" "The netlist of the release 1.2 ECO on the recovered layout." \
	--note "kamsack_abe:netlist" "The recovered netlist of release 1.3, whose top is rebuilt from the patched sources around the release 1.2 tile." \
	--note "kamsack_abe:liberty" "Where an input's paths take a timing arc that starts at an output pin (a full adder's carry into its sum), which the model writer leaves out, the slack that those arcs take in the netlist is added to that input's setup or hold tables (the views stage's summary.txt)."

top13-handoff: eco-tile-gds eco-tile-views eco-tile-spef eco-tile-sdc top13-gds top13-views top13-sdc
	$(STAGE) $(TOP13_HANDOFF) --inputs $(TOP13_HANDOFF_SOURCES) flow/common/handoff.py --outputs manifest.json manifest.txt \
		-- python3 flow/common/handoff.py --out $(TOP13_HANDOFF) --commit $(HANDOFF_COMMIT) \
		--changes $(HANDOFF_CHANGES) --entries $(TOP13_HANDOFF_ENTRIES) $(TOP13_HANDOFF_NOTES)
	@cat $(TOP13_HANDOFF)/manifest.txt

# The read-back finds each level's sign-off run under the level's name, so
# the tile's ECO run and the 1.3 top's run are linked there.
TOP13_HANDOFF_SIGNOFF := $(TOP13_CHECKS)/handoff_signoff

.PHONY: top13-handoff-check
top13-handoff-check: top13-handoff
	@rm -rf $(TOP13_HANDOFF_SIGNOFF) && mkdir -p $(TOP13_HANDOFF_SIGNOFF)
	@ln -s $(abspath $(ECO_TILE_SIGNOFF)) $(TOP13_HANDOFF_SIGNOFF)/kab_tile
	@ln -s $(abspath $(TOP13_SIGNOFF)) $(TOP13_HANDOFF_SIGNOFF)/kamsack_abe
	$(MAKE) --no-print-directory handoff-check HANDOFF=$(TOP13_HANDOFF) HANDOFF_CHECK=$(TOP13_CHECKS)/handoff \
		HANDOFF_SIGNOFF=$(TOP13_HANDOFF_SIGNOFF) HANDOFF_TILE_DEF=$(ECO_TILE)/eco/eco.def \
		HANDOFF_TOP_DEF=$(TOP13)/recover/recovered.def

# pin timing from the hand-off's views and pin places from the recovered DEF
.PHONY: top13-pins
top13-pins: top13-handoff
	$(MAKE) --no-print-directory pins-top PINS=$(TOP13)/pins PINS_TOP_DEF=$(TOP13)/recover/recovered.def \
		PINS_TOP_VIEWS="$(foreach corner,SS FF,$(TOP13_HANDOFF)/kamsack_abe/kamsack_abe_$(corner).lib)"
