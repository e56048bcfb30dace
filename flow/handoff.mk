# Hand-off views of the tile and the top, collected in build/handoff with a
# manifest of their checksums

HANDOFF := build/handoff

# parasitics, one extraction a level
.PHONY: tile-spef top-spef top-abstract top-views handoff

tile-spef: tile-recover
	$(STAGE) $(TILE)/views/spef --inputs $(TILE)/recover/recovered.odb flow/common/extract.tcl \
		--outputs kab_tile.spef -- env $(LAYOUT_ENV) FLOW_IN=$(TILE)/recover/recovered.odb \
		FLOW_OUT=$(TILE)/views/spef FLOW_NAME=kab_tile $(ROUTER) flow/common/extract.tcl

top-spef: top-recover
	$(STAGE) $(TOP)/views/spef --inputs $(TOP)/recover/recovered.odb flow/common/extract.tcl \
		--outputs kamsack_abe.spef -- env $(TOP_LAYOUT_ENV) FLOW_IN=$(TOP)/recover/recovered.odb \
		FLOW_OUT=$(TOP)/views/spef FLOW_NAME=kamsack_abe $(ROUTER) flow/common/extract.tcl

# Top abstract. The router blocks each layer over the die's bounding box,
# so the obstructions are then clipped to the L to leave the notch free.
top-abstract: top-recover
	$(STAGE) $(TOP)/views/abstract --inputs $(TOP)/recover/recovered.odb flow/top/abstract.tcl $(TOP_TILE_LEF) \
		--outputs kamsack_abe.lef -- env $(TOP_LAYOUT_ENV) FLOW_IN=$(TOP)/recover/recovered.odb \
		FLOW_OUT=$(TOP)/views/abstract $(ROUTER) flow/top/abstract.tcl
	$(STAGE) $(TOP)/views/lef --inputs $(TOP)/views/abstract/kamsack_abe.lef $(TOP)/recover/recovered.def \
		flow/common/abstract_outline.py --outputs kamsack_abe.lef -- python3 flow/common/abstract_outline.py \
		$(TOP)/views/abstract/kamsack_abe.lef --def $(TOP)/recover/recovered.def --out $(TOP)/views/lef/kamsack_abe.lef

# Top timing models, one corner a session, each with the tile's model and
# the standard cells of its corner. As for the tile, the driving cells come
# out of the constraints.
$(TOP)/views/kamsack_abe_views.sdc: $(TOP_SDC_FUNC)
	@mkdir -p $(@D)
	{ echo "# generated from $(TOP_SDC_FUNC) by flow/handoff.mk, without driving cells"; \
	  grep -v set_driving_cell $(TOP_SDC_FUNC); } > $@

TOP_VIEW_LIBS_slow = $(TOP_LIBS_SLOW) $(TOP_MACRO_LIBS) $(TILE)/views/slow/kab_tile_SS.lib
TOP_VIEW_LIBS_typical = $(TOP_LIBS_TYPICAL) $(TOP_MACRO_LIBS) $(TILE)/views/typical/kab_tile_TT.lib
TOP_VIEW_LIBS_fast = $(TOP_LIBS_FAST) $(TOP_MACRO_LIBS) $(TILE)/views/fast/kab_tile_FF.lib

top-views: top-spef top-abstract tile-views $(TOP)/views/kamsack_abe_views.sdc
	$(foreach corner,$(TILE_CORNERS),$(STAGE) $(TOP)/views/$(corner) \
		--inputs $(TOP)/recover/recovered.odb $(TOP)/views/spef/kamsack_abe.spef flow/top/timing_model.tcl \
		$(TOP)/views/kamsack_abe_views.sdc $(TOP_VIEW_LIBS_$(corner)) \
		--outputs kamsack_abe_$(TILE_CORNER_NAME_$(corner)).lib -- env $(TOP_LAYOUT_ENV) \
		FLOW_LIBS="$(TOP_VIEW_LIBS_$(corner))" FLOW_SDC=$(TOP)/views/kamsack_abe_views.sdc \
		FLOW_SPEF=$(TOP)/views/spef/kamsack_abe.spef FLOW_CORNER=$(TILE_CORNER_NAME_$(corner)) \
		FLOW_IN=$(TOP)/recover/recovered.odb FLOW_OUT=$(TOP)/views/$(corner) \
		$(ROUTER) flow/top/timing_model.tcl &&) true

# The collected views. Each entry is level, kind, corner or mode, source
# and the name in the level's folder.
handoff_entries = \
	$(1) gds - $(2)/gds/$(1).gds $(1).gds \
	$(1) lef - $(2)/views/lef/$(1).lef $(1).lef \
	$(foreach corner,$(TILE_CORNERS),$(1) liberty $(TILE_CORNER_NAME_$(corner)) \
		$(2)/views/$(corner)/$(1)_$(TILE_CORNER_NAME_$(corner)).lib $(1)_$(TILE_CORNER_NAME_$(corner)).lib) \
	$(1) netlist - $(2)/recover/recovered.v $(1).v \
	$(1) spef SS,TT,FF $(2)/views/spef/$(1).spef $(1).spef \
	$(1) sdc func constraints/$(1)_func.sdc $(1)_func.sdc \
	$(1) sdc shift constraints/$(1)_shift.sdc $(1)_shift.sdc \
	$(1) sdc views $(2)/views/$(1)_views.sdc $(1)_views.sdc
HANDOFF_ENTRIES = $(call handoff_entries,kab_tile,$(TILE)) $(call handoff_entries,kamsack_abe,$(TOP))
HANDOFF_SOURCES = $(foreach index,$(shell seq 4 5 $(words $(HANDOFF_ENTRIES))),$(word $(index),$(HANDOFF_ENTRIES)))
HANDOFF_NOTES = \
	--note "*:spef" "The kit has one set of extraction rules, so this one extraction serves SS, TT and FF." \
	--note "*:liberty" "Written one corner a session from the views constraints, on the extracted layout with propagated clocks." \
	--note "kamsack_abe:liberty" "Each corner holds the tile model of that corner. The SRAMs have typical views only, which stand at every corner." \
	--note "*:netlist" "The recovered netlist." \
	--note "kamsack_abe:gds" "Merged with the tile GDS. The SRAMs have no layout in the kit and stay empty cells." \
	--note "*:sdc" "The mode constraints source /opt/signoff/sdc.tcl for at_mean_arrival, which takes the port delays from the mean clock arrival once ::clock_tree_built is 1. The views constraints are the functional ones without set_driving_cell."
HANDOFF_COMMIT = $(shell git rev-parse HEAD)
HANDOFF_CHANGES = $(shell git status --porcelain | wc -l)

handoff: tile-gds tile-views tile-spef top-gds top-views
	$(STAGE) $(HANDOFF) --inputs $(HANDOFF_SOURCES) flow/common/handoff.py --outputs manifest.json manifest.txt \
		-- python3 flow/common/handoff.py --out $(HANDOFF) --commit $(HANDOFF_COMMIT) \
		--changes $(HANDOFF_CHANGES) --entries $(HANDOFF_ENTRIES) $(HANDOFF_NOTES)
	@cat $(HANDOFF)/manifest.txt
