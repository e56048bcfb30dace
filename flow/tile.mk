# kab_tile: synthesis, floorplan, power grid, scan, placement and views

TILE := build/tile
TILE_DESIGN := designs/kab_tile.json
TILE_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TILE_DESIGN))
TILE_SDC_FUNC := constraints/kab_tile_func.sdc
TILE_SDC_SHIFT := constraints/kab_tile_shift.sdc
TILE_SETTINGS := flow/tile/settings.toml

# The open flow's installation, where the environment does not name it
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB := $(PLATFORM)/lib/NLDM
STAGE := python3 flow/common/stage.py

# settings
$(TILE)/settings.mk $(TILE)/settings.tcl: $(TILE_SETTINGS) flow/common/settings.py
	@mkdir -p $(TILE)
	python3 flow/common/settings.py $(TILE_SETTINGS) --prefix tile --tcl $(TILE)/settings.tcl --make $(TILE)/settings.mk

include $(TILE)/settings.mk

# Liberty at one corner, in the order that synthesis and layout want: the
# first Vt gives the flops and clock gates.
asap7_libs = $(foreach vt,$(2),$(foreach group,SEQ INVBUF SIMPLE AO OA,$(firstword $(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*))))
TILE_LIBS_SLOW := $(call asap7_libs,SS,$(TILE_SYNTH_VT))
TILE_LIBS_TYPICAL := $(call asap7_libs,TT,$(TILE_SYNTH_VT))
TILE_LIBS_FAST := $(call asap7_libs,FF,$(TILE_SYNTH_VT))
asap7_vt_tag = $(patsubst RVT,R,$(patsubst LVT,L,$(patsubst SLVT,SL,$(1))))
TILE_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(TILE_SYNTH_VT),$(wildcard $(PLATFORM)/lef/asap7sc7p5t_28_$(call asap7_vt_tag,$(vt))_1x_*.lef))

TILE_GDS := $(foreach vt,$(TILE_SYNTH_VT),$(wildcard $(PLATFORM)/gds/asap7sc7p5t_28_$(call asap7_vt_tag,$(vt))_*.gds))

LAYOUT_ENV = FLOW_LEFS="$(TILE_LEFS)" FLOW_LIBS="$(TILE_LIBS_SLOW)" FLOW_PLATFORM=$(PLATFORM) \
	FLOW_SETTINGS=$(TILE)/settings.tcl FLOW_THREADS=$(THREADS) FLOW_SDC=$(TILE_SDC_FUNC)
LAYOUT_COMMON := flow/common/open.tcl $(TILE)/settings.tcl $(TILE_SDC_FUNC)

.PHONY: tile-equivalence tile-synth tile-floorplan tile-power-grid tile-scan tile-global-place tile-place \
	tile-clock-tree tile-route tile-recover tile-gds tile-picture tile-views tile-check tile-flow

# synthesis
tile-synth: $(TILE)/settings.mk
	$(STAGE) $(TILE)/synth --inputs $(TILE_RTL) $(TILE_SDC_FUNC) $(TILE_SETTINGS) tools/synth.tcl \
		--outputs synth.v -- env SYNTH_TOP=kab_tile SYNTH_OUT=$(TILE)/synth SYNTH_FILES="$(TILE_RTL)" \
		SYNTH_LIBS="$(TILE_LIBS_SLOW)" SYNTH_DONT_USE="$(TILE_SYNTH_DONT_USE)" \
		SYNTH_EFFORT=$(TILE_SYNTH_EFFORT) SYNTH_SDC=$(TILE_SDC_FUNC) THREADS=$(THREADS) $(SYNTHESIS)
	python3 flow/common/count_cells.py $(TILE)/synth/synth.v --top kab_tile | tee $(TILE)/synth/cells_by_unit.txt

# layout stages
tile-floorplan: tile-synth
	$(STAGE) $(TILE)/floorplan --inputs $(TILE)/synth/synth.v flow/tile/floorplan.tcl $(LAYOUT_COMMON) \
		--outputs floorplan.odb -- env $(LAYOUT_ENV) FLOW_NETLIST=$(TILE)/synth/synth.v FLOW_OUT=$(TILE)/floorplan \
		$(ROUTER) flow/tile/floorplan.tcl

tile-power-grid: tile-floorplan
	$(STAGE) $(TILE)/power_grid --inputs $(TILE)/floorplan/floorplan.odb flow/tile/power_grid.tcl $(LAYOUT_COMMON) \
		--outputs power_grid.odb -- env $(LAYOUT_ENV) FLOW_IN=$(TILE)/floorplan/floorplan.odb FLOW_OUT=$(TILE)/power_grid \
		$(ROUTER) flow/tile/power_grid.tcl

tile-scan: tile-power-grid
	$(STAGE) $(TILE)/scan --inputs $(TILE)/power_grid/power_grid.odb flow/common/scan_swap.tcl $(LAYOUT_COMMON) \
		--outputs scan.odb -- env $(LAYOUT_ENV) FLOW_IN=$(TILE)/power_grid/power_grid.odb FLOW_OUT=$(TILE)/scan \
		$(ROUTER) flow/common/scan_swap.tcl

tile-global-place: tile-scan
	$(STAGE) $(TILE)/global_place --inputs $(TILE)/scan/scan.odb flow/tile/global_place.tcl \
		$(LAYOUT_COMMON) --outputs global_place.odb -- env $(LAYOUT_ENV) FLOW_IN=$(TILE)/scan/scan.odb \
		FLOW_OUT=$(TILE)/global_place $(ROUTER) flow/tile/global_place.tcl

tile-place: tile-global-place
	$(STAGE) $(TILE)/place --inputs $(TILE)/global_place/global_place.odb flow/tile/place.tcl $(LAYOUT_COMMON) \
		--outputs placed.odb placed.def placed.v -- env $(LAYOUT_ENV) FLOW_IN=$(TILE)/global_place/global_place.odb \
		FLOW_OUT=$(TILE)/place $(ROUTER) flow/tile/place.tcl

tile-clock-tree: tile-place
	$(STAGE) $(TILE)/clock_tree --inputs $(TILE)/place/placed.odb flow/tile/clock_tree.tcl flow/common/scan_stitch.tcl $(LAYOUT_COMMON) \
		--outputs clock_tree.odb clock_tree.def -- env $(LAYOUT_ENV) FLOW_LIBS_FAST="$(TILE_LIBS_FAST)" \
		FLOW_IN=$(TILE)/place/placed.odb \
		FLOW_OUT=$(TILE)/clock_tree $(ROUTER) flow/tile/clock_tree.tcl
	@cat $(TILE)/clock_tree/summary.txt

tile-route: tile-clock-tree
	$(STAGE) $(TILE)/route --inputs $(TILE)/clock_tree/clock_tree.odb flow/tile/route.tcl $(LAYOUT_COMMON) \
		--outputs routed.odb routed.def routed.v -- env $(LAYOUT_ENV) FLOW_LIBS_FAST="$(TILE_LIBS_FAST)" \
		FLOW_IN=$(TILE)/clock_tree/clock_tree.odb \
		FLOW_OUT=$(TILE)/route $(ROUTER) flow/tile/route.tcl
	@cat $(TILE)/route/summary.txt

# Leakage recovery on the routed tile. Cells only change flavor within
# their footprint, so the wiring stands and only the DEF and GDS are new.
tile-recover: tile-route
	$(STAGE) $(TILE)/recover --inputs $(TILE)/route/routed.odb flow/tile/recover.tcl $(TILE)/settings.tcl \
		$(TILE_SDC_FUNC) --outputs recovered.odb recovered.def recovered.v summary.txt -- env $(LAYOUT_ENV) \
		FLOW_LIBS_TYPICAL="$(TILE_LIBS_TYPICAL)" FLOW_LIBS_FAST="$(TILE_LIBS_FAST)" \
		FLOW_IN=$(TILE)/route/routed.odb FLOW_OUT=$(TILE)/recover $(ROUTER) flow/tile/recover.tcl
	@cat $(TILE)/recover/summary.txt

tile-gds: tile-recover
	$(STAGE) $(TILE)/gds --inputs $(TILE)/recover/recovered.def flow/common/gds_merge.py --outputs kab_tile.gds -- \
		klayout -zz -r flow/common/gds_merge.py -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd lefs="$(TILE_LEFS)" \
		-rd cells="$(TILE_GDS)" -rd def=$(TILE)/recover/recovered.def -rd out=$(TILE)/gds/kab_tile.gds

tile-picture: tile-place
	$(STAGE) $(TILE)/picture --inputs $(TILE)/place/placed.def flow/common/picture.tcl \
		--outputs placed.png -- env FLOW_LEFS="$(TILE_LEFS)" FLOW_DEF=$(TILE)/place/placed.def \
		FLOW_IMAGE=$(TILE)/picture/placed.png $(VIEWER) flow/common/picture.tcl

# Abstract views for the top, from the recovered tile, one corner a session.
# The driving cells come out of the constraints, or the models would count
# them into every arc.
$(TILE)/views/kab_tile_views.sdc: $(TILE_SDC_FUNC)
	@mkdir -p $(@D)
	{ echo "# generated from $(TILE_SDC_FUNC) by flow/tile.mk, without driving cells"; \
	  grep -v set_driving_cell $(TILE_SDC_FUNC); } > $@

TILE_CORNERS := slow typical fast
TILE_CORNER_NAME_slow := SS
TILE_CORNER_NAME_typical := TT
TILE_CORNER_NAME_fast := FF

tile-views: tile-recover $(TILE)/views/kab_tile_views.sdc
	$(STAGE) $(TILE)/views/lef --inputs $(TILE)/recover/recovered.odb flow/tile/abstract.tcl \
		--outputs kab_tile.lef -- env $(LAYOUT_ENV) FLOW_IN=$(TILE)/recover/recovered.odb FLOW_OUT=$(TILE)/views/lef \
		$(ROUTER) flow/tile/abstract.tcl
	$(foreach corner,$(TILE_CORNERS),$(STAGE) $(TILE)/views/$(corner) \
		--inputs $(TILE)/recover/recovered.odb flow/tile/timing_model.tcl $(TILE)/views/kab_tile_views.sdc \
		--outputs kab_tile_$(TILE_CORNER_NAME_$(corner)).lib port_insertion.txt -- env $(LAYOUT_ENV) \
		FLOW_LIBS="$(TILE_LIBS_$(call uppercase,$(corner)))" FLOW_SDC=$(TILE)/views/kab_tile_views.sdc \
		FLOW_CORNER=$(TILE_CORNER_NAME_$(corner)) FLOW_IN=$(TILE)/recover/recovered.odb FLOW_OUT=$(TILE)/views/$(corner) \
		$(ROUTER) flow/tile/timing_model.tcl &&) true

uppercase = $(shell echo $(1) | tr a-z A-Z)

tile-check: tile-place tile-clock-tree
	python3 flow/check_floorplan.py --level tile --settings $(TILE_SETTINGS) --def $(TILE)/place/placed.def \
		--chains-def $(TILE)/clock_tree/clock_tree.def --lef $(TILE_LEFS)

tile-flow: tile-place tile-picture tile-views tile-check tile-route tile-recover tile-gds

# The recovered netlist against the RTL, in functional mode: scan_en is held
# at 0 and the rewired scan outputs are left out of the comparison.
tile-equivalence: tile-recover
	$(EQUIVALENCE) --top kab_tile --netlist $(TILE)/recover/recovered.v --stages $(TILE)/synth/stages \
		--folder $(TILE)/equivalence --libs $(TILE_LIBS_SLOW) --rtl $(TILE_RTL) --clock clk \
		--constant scan_en=0 --remove-port scan_out --threads $(THREADS) --budget 1800

# sign-off runs
SIGNOFF := signoff run -j $(THREADS)

.PHONY: tile-signoff-function tile-early
tile-signoff-function:
	$(SIGNOFF) signoff/kab_tile.toml --only lock,design,bench,coverage,mutants --out build/signoff_tile_function

tile-early: tile-place
	$(SIGNOFF) signoff/kab_tile.toml --early $(TILE)/place/placed.def --out build/signoff_tile_early
