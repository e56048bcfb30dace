# kamsack_abe: synthesis, outline, floorplan, power grid, scan, placement,
# global route and early sign-off

TOP := build/top
TOP_DESIGN := designs/kamsack_abe.json
TOP_RTL ?= $(if $(wildcard $(TOP_DESIGN)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_DESIGN)))
TOP_SDC_FUNC := constraints/kamsack_abe_func.sdc
TOP_SDC_SHIFT := constraints/kamsack_abe_shift.sdc
TOP_SETTINGS := flow/top/settings.toml

# settings
$(TOP)/settings.mk $(TOP)/settings.tcl: $(TOP_SETTINGS) flow/common/settings.py
	@mkdir -p $(TOP)
	python3 flow/common/settings.py $(TOP_SETTINGS) --prefix top --tcl $(TOP)/settings.tcl --make $(TOP)/settings.mk

include $(TOP)/settings.mk

# The tile enters as its abstract and its timing model at each corner.
TOP_TILE_LEF := $(TILE)/views/lef/kab_tile.lef
TOP_TILE_LIB_SLOW := $(TILE)/views/slow/kab_tile_SS.lib
TOP_MACROS := fakeram_256x128 fakeram7_64x256 fakeregfile_64x64
TOP_MACRO_LEFS := $(foreach macro,$(TOP_MACROS),$(PLATFORM)/lef/$(macro).lef)
TOP_MACRO_LIBS := $(foreach macro,$(TOP_MACROS),$(ASAP7_LIB)/$(macro).lib)

TOP_LIBS_SLOW := $(call asap7_libs,SS,$(TOP_SYNTH_VT))
TOP_LIBS_FAST := $(call asap7_libs,FF,$(TOP_SYNTH_VT))
TOP_TILE_LIB_FAST := $(TILE)/views/fast/kab_tile_FF.lib
TOP_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(TOP_SYNTH_VT),$(wildcard $(PLATFORM)/lef/asap7sc7p5t_28_$(call asap7_vt_tag,$(vt))_1x_*.lef)) \
	$(TOP_MACRO_LEFS) $(TOP_TILE_LEF)

TOP_LAYOUT_ENV = FLOW_LEFS="$(TOP_LEFS)" FLOW_LIBS="$(TOP_LIBS_SLOW) $(TOP_MACRO_LIBS) $(TOP_TILE_LIB_SLOW)" \
	FLOW_PLATFORM=$(PLATFORM) FLOW_SETTINGS=$(TOP)/settings.tcl FLOW_THREADS=$(THREADS) \
	FLOW_SDC=$(TOP_SDC_FUNC) FLOW_OUTLINE=$(TOP)/outline/outline.tcl FLOW_TOOL_OPTIONS=$(ROUTER_OPTIONS)
TOP_LAYOUT_COMMON := flow/common/open.tcl $(TOP)/settings.tcl $(TOP)/outline/outline.tcl $(TOP_SDC_FUNC) $(ROUTER_OPTIONS) \
	$(TOP_TILE_LEF) $(TOP_TILE_LIB_SLOW)

.PHONY: top-synth top-outline top-floorplan top-power-grid top-scan top-global-place top-place \
	top-global-route top-clock-tree top-route top-gds top-picture top-picture-routed top-check top-equivalence top-bumps \
	top-early top-flow top-sram-views

# synthesis
# The tile is a black box here. Its own flow hardens it, and the top's
# layout reads its views.
top-synth: $(TOP)/settings.mk
	$(STAGE) $(TOP)/synth --inputs $(TOP_RTL) $(TOP_SDC_FUNC) $(TOP_SETTINGS) tools/synth.tcl \
		--outputs synth.v -- env SYNTH_TOP=kamsack_abe SYNTH_OUT=$(TOP)/synth SYNTH_FILES="$(TOP_RTL)" \
		SYNTH_LIBS="$(TOP_LIBS_SLOW) $(TOP_MACRO_LIBS)" SYNTH_DONT_USE="$(TOP_SYNTH_DONT_USE)" \
		SYNTH_BLACKBOXES="$(TOP_SYNTH_BLACKBOXES)" SYNTH_EFFORT=$(TOP_SYNTH_EFFORT) \
		SYNTH_SDC=$(TOP_SDC_FUNC) THREADS=$(THREADS) $(SYNTHESIS)
	python3 flow/common/count_cells.py $(TOP)/synth/synth.v --top kamsack_abe --depth 1 | tee $(TOP)/synth/cells_by_unit.txt

# outline, from the tile's abstract
top-outline: $(TOP)/settings.mk
	$(STAGE) $(TOP)/outline --inputs $(TOP_SETTINGS) $(TOP_TILE_LEF) flow/top/outline.py \
		--outputs outline.tcl outline.json -- python3 flow/top/outline.py --settings $(TOP_SETTINGS) \
		--tile-lef $(TOP_TILE_LEF) --platform $(PLATFORM) --json $(TOP)/outline/outline.json \
		--tcl $(TOP)/outline/outline.tcl
	@head -n 3 $(TOP)/outline/log.txt

# layout stages
top-floorplan: top-synth top-outline
	$(STAGE) $(TOP)/floorplan --inputs $(TOP)/synth/synth.v flow/top/floorplan.tcl $(TOP_LAYOUT_COMMON) \
		--outputs floorplan.odb floorplan.def -- env $(TOP_LAYOUT_ENV) FLOW_NETLIST=$(TOP)/synth/synth.v \
		FLOW_OUT=$(TOP)/floorplan $(ROUTER) flow/top/floorplan.tcl

top-power-grid: top-floorplan
	$(STAGE) $(TOP)/power_grid --inputs $(TOP)/floorplan/floorplan.odb flow/top/power_grid.tcl $(TOP_LAYOUT_COMMON) \
		--outputs power_grid.odb power_grid.def -- env $(TOP_LAYOUT_ENV) FLOW_IN=$(TOP)/floorplan/floorplan.odb \
		FLOW_OUT=$(TOP)/power_grid $(ROUTER) flow/top/power_grid.tcl

top-scan: top-power-grid
	$(STAGE) $(TOP)/scan --inputs $(TOP)/power_grid/power_grid.odb flow/common/scan_swap.tcl $(TOP_LAYOUT_COMMON) \
		--outputs scan.odb scan.def -- env $(TOP_LAYOUT_ENV) FLOW_IN=$(TOP)/power_grid/power_grid.odb \
		FLOW_OUT=$(TOP)/scan $(ROUTER) flow/common/scan_swap.tcl

top-global-place: top-scan
	$(STAGE) $(TOP)/global_place --inputs $(TOP)/scan/scan.odb flow/top/global_place.tcl \
		$(TOP_LAYOUT_COMMON) --outputs global_place.odb global_place.def \
		-- env $(TOP_LAYOUT_ENV) FLOW_IN=$(TOP)/scan/scan.odb FLOW_OUT=$(TOP)/global_place \
		$(ROUTER) flow/top/global_place.tcl

top-place: top-global-place
	$(STAGE) $(TOP)/place --inputs $(TOP)/global_place/global_place.odb flow/top/place.tcl $(TOP_LAYOUT_COMMON) \
		--outputs placed.odb placed.def placed.v summary.txt -- env $(TOP_LAYOUT_ENV) \
		FLOW_IN=$(TOP)/global_place/global_place.odb FLOW_OUT=$(TOP)/place $(ROUTER) flow/top/place.tcl
	@cat $(TOP)/place/summary.txt

# Global route of the placed top, with the overflow read per channel
top-global-route: top-place
	$(STAGE) $(TOP)/global_route --inputs $(TOP)/place/placed.odb flow/top/global_route.tcl $(TOP_LAYOUT_COMMON) \
		--outputs global_route.def -- env $(TOP_LAYOUT_ENV) FLOW_IN=$(TOP)/place/placed.odb \
		FLOW_OUT=$(TOP)/global_route $(ROUTER) flow/top/global_route.tcl
	python3 flow/top/channels.py --outline $(TOP)/outline/outline.json --report $(TOP)/global_route/congestion.rpt \
		--log $(TOP)/global_route/log.txt \
		| tee $(TOP)/global_route/channels.txt

# Clock trees, then repair with propagated clocks at both corners
TOP_FAST_ENV = FLOW_LIBS_FAST="$(TOP_LIBS_FAST) $(TOP_MACRO_LIBS) $(TOP_TILE_LIB_FAST)"
# The tile's mean clock insertion to its port registers at each corner,
# written beside its views, which the clock balance counts from
TOP_TILE_INSERTION := $(TILE)/views/slow/port_insertion.txt $(TILE)/views/fast/port_insertion.txt

top-clock-tree: top-place
	$(STAGE) $(TOP)/clock_tree --inputs $(TOP)/place/placed.odb flow/top/clock_tree.tcl flow/top/scan_stitch.tcl \
		flow/common/scan_stitch.tcl $(TOP_LAYOUT_COMMON) \
		$(TOP_TILE_LIB_FAST) $(TOP_TILE_INSERTION) flow/top/clock_balance.tcl --outputs clock_tree.odb clock_tree.def -- env $(TOP_LAYOUT_ENV) $(TOP_FAST_ENV) \
		FLOW_IN=$(TOP)/place/placed.odb FLOW_OUT=$(TOP)/clock_tree $(ROUTER) flow/top/clock_tree.tcl
	@cat $(TOP)/clock_tree/summary.txt

top-route: top-clock-tree
	$(STAGE) $(TOP)/route --inputs $(TOP)/clock_tree/clock_tree.odb flow/top/route.tcl $(TOP_LAYOUT_COMMON) \
		$(TOP_TILE_LIB_FAST) $(TOP_TILE_INSERTION) flow/top/clock_balance.tcl --outputs routed.odb routed.def routed.v summary.txt -- env $(TOP_LAYOUT_ENV) \
		$(TOP_FAST_ENV) FLOW_IN=$(TOP)/clock_tree/clock_tree.odb FLOW_OUT=$(TOP)/route $(ROUTER) flow/top/route.tcl
	@cat $(TOP)/route/summary.txt

# Leakage recovery on the routed top. Only the top's own cells change
# flavor, within their footprint, so the wiring stands.
TOP_LIBS_TYPICAL := $(call asap7_libs,TT,$(TOP_SYNTH_VT))
TOP_TILE_LIB_TYPICAL := $(TILE)/views/typical/kab_tile_TT.lib

.PHONY: top-recover
top-recover: top-route
	$(STAGE) $(TOP)/recover --inputs $(TOP)/route/routed.odb flow/top/recover.tcl $(TOP_LAYOUT_COMMON) \
		$(TOP_TILE_LIB_FAST) $(TOP_TILE_LIB_TYPICAL) --outputs recovered.odb recovered.def recovered.v summary.txt -- env $(TOP_LAYOUT_ENV) \
		$(TOP_FAST_ENV) FLOW_LIBS_TYPICAL="$(TOP_LIBS_TYPICAL) $(TOP_MACRO_LIBS) $(TOP_TILE_LIB_TYPICAL)" \
		FLOW_IN=$(TOP)/route/routed.odb FLOW_OUT=$(TOP)/recover $(ROUTER) flow/top/recover.tcl
	@cat $(TOP)/recover/summary.txt

# GDS: the top's own cells and the tile's GDS under the recovered DEF. The
# SRAMs have no layout in the kit and stay empty cells.
TOP_GDS := $(TILE_GDS) $(TILE)/gds/kab_tile.gds

top-gds: top-recover tile-gds
	$(STAGE) $(TOP)/gds --inputs $(TOP)/recover/recovered.def flow/common/gds_merge.py $(TILE)/gds/kab_tile.gds \
		--outputs kamsack_abe.gds -- klayout -zz -r flow/common/gds_merge.py -rd tech=$(PLATFORM)/KLayout/asap7.lyt \
		-rd lefs="$(TOP_LEFS)" -rd cells="$(TOP_GDS)" -rd def=$(TOP)/recover/recovered.def \
		-rd out=$(TOP)/gds/kamsack_abe.gds -rd allow_empty="fakeram.* fakeregfile.*"

# Pictures of the whole L and of the corner region
top-picture: top-place
	$(STAGE) $(TOP)/picture --inputs $(TOP)/place/placed.def $(TOP)/outline/outline.tcl flow/top/picture.tcl \
		--outputs placed.png corner.png -- env FLOW_LEFS="$(TOP_LEFS)" FLOW_DEF=$(TOP)/place/placed.def \
		FLOW_OUTLINE=$(TOP)/outline/outline.tcl FLOW_OUT=$(TOP)/picture $(VIEWER) flow/top/picture.tcl

top-picture-routed: top-recover
	$(STAGE) $(TOP)/picture_routed --inputs $(TOP)/recover/recovered.def flow/common/picture.tcl \
		--outputs routed.png routed_small.png -- env FLOW_LEFS="$(TOP_LEFS)" FLOW_DEF=$(TOP)/recover/recovered.def \
		FLOW_IMAGE=$(TOP)/picture_routed/routed.png FLOW_IMAGE_SMALL=$(TOP)/picture_routed/routed_small.png \
		$(VIEWER) flow/common/picture.tcl

top-check: top-place top-clock-tree
	python3 flow/check_floorplan.py --level top --settings $(TOP_SETTINGS) --def $(TOP)/place/placed.def \
		--chains-def $(TOP)/clock_tree/clock_tree.def --lef $(TOP_LEFS) --outline $(TOP)/outline/outline.json

# The recovered netlist against the RTL, in functional mode. The tile and the
# macros are compared at their pins, so the tile's RTL stays out and its
# timing model stands for it on both sides.
top-equivalence: top-recover
	$(EQUIVALENCE) --top kamsack_abe --netlist $(TOP)/recover/recovered.v --stages $(TOP)/synth/stages \
		--folder $(TOP)/equivalence --libs $(TOP_LIBS_SLOW) $(TOP_MACRO_LIBS) $(TOP_TILE_LIB_SLOW) \
		--rtl $(filter-out %/kab_tile.sv,$(TOP_RTL)) --clock core_clk fabric_clk \
		--constant scan_en=0 --remove-port scan_out --threads $(THREADS) --budget 1800

# Feed points at the bump sites for the static drop check, committed with
# the sign-off configuration
top-bumps: top-outline
	python3 flow/top/bumps.py --settings $(TOP_SETTINGS) --outline $(TOP)/outline/outline.json \
		--out signoff/kamsack_abe.power.toml

# The kit's SRAM stand-ins carry placeholder power tables. The sign-off adds
# the specification's power of each macro to them, so its drop check reads
# copies with the tables taken out.
TOP_SRAM_POWER_VIEWS := $(foreach macro,$(TOP_MACROS),build/views/sram/$(macro).lib)

build/views/sram/%.lib: $(ASAP7_LIB)/%.lib flow/common/sram_power_view.py
	@mkdir -p $(@D)
	python3 flow/common/sram_power_view.py $< --out $@

top-sram-views: $(TOP_SRAM_POWER_VIEWS)

top-early: top-place top-sram-views
	$(SIGNOFF) signoff/kamsack_abe.toml --early $(TOP)/place/placed.def --out build/signoff_top_early

top-flow: top-place top-global-route top-picture top-route top-recover top-gds
