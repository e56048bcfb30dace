# Release 1.3: the top rebuilt from the patched sources beside release 1.2's
# ECO'd tile, with the core clock distribution of release 1.3. Every stage
# but the clock stage runs the base top's script on the ECO'd tile's views.

TOP13 := build/top13
TOP13_SETTINGS := flow/top13/settings.toml
TOP13_ENV = $(ECO_TOP_ENV)
TOP13_COMMON = $(ECO_TOP_COMMON)

TOP13_SETTINGS_TCL ?= $(TOP13)/settings13.tcl
$(TOP13_SETTINGS_TCL): $(TOP13_SETTINGS) flow/common/settings.py
	@mkdir -p $(@D)
	python3 flow/common/settings.py $< --prefix top13 --tcl $@ --make $(@D)/settings13.mk

.PHONY: top13-floorplan top13-power-grid top13-scan top13-global-place top13-place top13-clock-tree \
	top13-route top13-repair top13-recover top13-gds top13-picture top13-flow top13-equivalence top13-leakage top13-clock-cells

# The outline is the base top's, and the netlist is the patched sources'
# synthesis, which release 1.2's ECO reads too. The base tile's views come
# first, since the outline reads the base tile's abstract without a rule
# that makes it.
top13-floorplan: tile-views eco-top-synth top-outline eco-tile-views
	$(STAGE) $(TOP13)/floorplan --inputs $(ECO_TOP)/synth/synth.v flow/top/floorplan.tcl $(TOP13_COMMON) \
		--outputs floorplan.odb floorplan.def -- env $(TOP13_ENV) FLOW_NETLIST=$(ECO_TOP)/synth/synth.v \
		FLOW_OUT=$(TOP13)/floorplan $(ROUTER) flow/top/floorplan.tcl

top13-power-grid: top13-floorplan
	$(STAGE) $(TOP13)/power_grid --inputs $(TOP13)/floorplan/floorplan.odb flow/top/power_grid.tcl $(TOP13_COMMON) \
		--outputs power_grid.odb power_grid.def -- env $(TOP13_ENV) FLOW_IN=$(TOP13)/floorplan/floorplan.odb \
		FLOW_OUT=$(TOP13)/power_grid $(ROUTER) flow/top/power_grid.tcl

top13-scan: top13-power-grid
	$(STAGE) $(TOP13)/scan --inputs $(TOP13)/power_grid/power_grid.odb flow/common/scan_swap.tcl $(TOP13_COMMON) \
		--outputs scan.odb scan.def -- env $(TOP13_ENV) FLOW_IN=$(TOP13)/power_grid/power_grid.odb \
		FLOW_OUT=$(TOP13)/scan $(ROUTER) flow/common/scan_swap.tcl

top13-global-place: top13-scan
	$(STAGE) $(TOP13)/global_place --inputs $(TOP13)/scan/scan.odb flow/top/global_place.tcl $(TOP13_COMMON) \
		--outputs global_place.odb global_place.def -- env $(TOP13_ENV) FLOW_IN=$(TOP13)/scan/scan.odb \
		FLOW_OUT=$(TOP13)/global_place $(ROUTER) flow/top/global_place.tcl

top13-place: top13-global-place
	$(STAGE) $(TOP13)/place --inputs $(TOP13)/global_place/global_place.odb flow/top/place.tcl $(TOP13_COMMON) \
		--outputs placed.odb placed.def placed.v summary.txt -- env $(TOP13_ENV) \
		FLOW_IN=$(TOP13)/global_place/global_place.odb FLOW_OUT=$(TOP13)/place $(ROUTER) flow/top/place.tcl
	@cat $(TOP13)/place/summary.txt

# The 1.3 clock stage. Its folder can be set apart for a trial, with the
# settings of that trial (TOP13_CLOCK=... TOP13_SETTINGS=...).
TOP13_CLOCK ?= $(TOP13)/clock_tree
top13-clock-tree: top13-place $(TOP13_SETTINGS_TCL)
	$(STAGE) $(TOP13_CLOCK) --inputs $(TOP13)/place/placed.odb flow/top13/clock_tree.tcl flow/top/scan_stitch.tcl \
		flow/common/scan_stitch.tcl flow/top/clock_balance.tcl $(TOP13_SETTINGS_TCL) $(TOP13_COMMON) \
		$(call eco_tile_views,$(TOP_TILE_INSERTION)) --outputs clock_tree.odb clock_tree.def summary.txt -- \
		env $(TOP13_ENV) FLOW_SETTINGS_13=$(TOP13_SETTINGS_TCL) FLOW_IN=$(TOP13)/place/placed.odb \
		FLOW_OUT=$(TOP13_CLOCK) $(ROUTER) flow/top13/clock_tree.tcl
	@cat $(TOP13_CLOCK)/summary.txt

TOP13_ROUTE ?= $(TOP13)/route
top13-route: top13-clock-tree
	$(STAGE) $(TOP13_ROUTE) --inputs $(TOP13_CLOCK)/clock_tree.odb flow/top/route.tcl flow/top/clock_balance.tcl \
		$(TOP13_COMMON) $(call eco_tile_views,$(TOP_TILE_INSERTION)) --outputs routed.odb routed.def routed.v summary.txt \
		-- env $(TOP13_ENV) FLOW_IN=$(TOP13_CLOCK)/clock_tree.odb FLOW_OUT=$(TOP13_ROUTE) $(ROUTER) flow/top/route.tcl
	@cat $(TOP13_ROUTE)/summary.txt

# Slew and load repair on the routed wires, the last violations fixed by
# an ECO on the routed database
TOP13_REPAIR ?= $(TOP13)/repair
top13-repair: top13-route $(TOP13_SETTINGS_TCL)
	$(STAGE) $(TOP13_REPAIR) --inputs $(TOP13_ROUTE)/routed.odb flow/top13/repair.tcl $(TOP13_COMMON) \
		$(TOP13_SETTINGS_TCL) --outputs routed.odb routed.def routed.v port_budget.sdc summary.txt -- env $(TOP13_ENV) \
		FLOW_SETTINGS_13=$(TOP13_SETTINGS_TCL) FLOW_IN=$(TOP13_ROUTE)/routed.odb FLOW_OUT=$(TOP13_REPAIR) \
		$(ROUTER) flow/top13/repair.tcl
	@cat $(TOP13_REPAIR)/summary.txt

# The recovery reads the repair stage's constraints, whose core_clk port
# budgets count from a register off the corner's branch (flow/top13/repair.tcl).
top13-recover: top13-repair
	$(STAGE) $(TOP13)/recover --inputs $(TOP13_REPAIR)/routed.odb flow/top/recover.tcl $(TOP13_COMMON) \
		$(ECO_TILE)/views/typical/kab_tile_TT.lib $(TOP13_REPAIR)/port_budget.sdc \
		--outputs recovered.odb recovered.def recovered.v summary.txt -- \
		env $(TOP13_ENV) FLOW_LIBS_TYPICAL="$(TOP_LIBS_TYPICAL) $(TOP_MACRO_LIBS) $(ECO_TILE)/views/typical/kab_tile_TT.lib" \
		FLOW_SDC=$(TOP13_REPAIR)/port_budget.sdc FLOW_IN=$(TOP13_REPAIR)/routed.odb FLOW_OUT=$(TOP13)/recover \
		$(ROUTER) flow/top/recover.tcl
	@cat $(TOP13)/recover/summary.txt

top13-gds: top13-recover eco-tile-gds
	$(STAGE) $(TOP13)/gds --inputs $(TOP13)/recover/recovered.def flow/common/gds_merge.py $(ECO_TILE)/gds/kab_tile.gds \
		--outputs kamsack_abe.gds -- klayout -zz -r flow/common/gds_merge.py -rd tech=$(PLATFORM)/KLayout/asap7.lyt \
		-rd lefs="$(ECO_TOP_LEFS)" -rd cells="$(ECO_TOP_GDS)" -rd def=$(TOP13)/recover/recovered.def \
		-rd out=$(TOP13)/gds/kamsack_abe.gds -rd allow_empty="fakeram.* fakeregfile.*"

top13-picture: top13-recover
	$(STAGE) $(TOP13)/picture --inputs $(TOP13)/recover/recovered.def flow/common/picture.tcl \
		--outputs routed.png routed_small.png -- env FLOW_LEFS="$(ECO_TOP_LEFS)" FLOW_DEF=$(TOP13)/recover/recovered.def \
		FLOW_IMAGE=$(TOP13)/picture/routed.png FLOW_IMAGE_SMALL=$(TOP13)/picture/routed_small.png \
		$(VIEWER) flow/common/picture.tcl

top13-flow: top13-recover top13-gds top13-picture

# The recovered netlist against the patched RTL, as for the ECO'd levels
top13-equivalence: top13-recover
	$(EQUIVALENCE) --top kamsack_abe --netlist $(TOP13)/recover/recovered.v --stages $(ECO_TOP)/synth/stages \
		--folder $(TOP13)/equivalence --libs $(TOP_LIBS_SLOW) $(TOP_MACRO_LIBS) $(ECO_TILE)/views/slow/kab_tile_SS.lib \
		--rtl $(filter-out %/kab_tile.sv,$(ECO_TOP_RTL)) --clock core_clk fabric_clk \
		--constant scan_en=0 --remove-port scan_out --threads $(THREADS) --budget 1800

top13-leakage: top13-recover
	$(STAGE) $(TOP13)/leakage --inputs $(TOP13)/recover/recovered.odb flow/common/leakage.tcl --outputs leakage.txt -- \
		env $(TOP13_ENV) FLOW_LIBS_TYPICAL="$(TOP_LIBS_TYPICAL) $(TOP_MACRO_LIBS) $(ECO_TILE)/views/typical/kab_tile_TT.lib" \
		FLOW_IN=$(TOP13)/recover/recovered.odb FLOW_OUT=$(TOP13)/leakage $(ROUTER) flow/common/leakage.tcl
	@cat $(TOP13)/leakage/leakage.txt

# The clock network by role, master and flavor, for release 1.2's ECO'd
# top and the 1.3 top, priced at SS
CLOCK_CELL_LIBS = $(foreach vt,$(TOP_SYNTH_VT),$(foreach group,SEQ INVBUF,$(firstword \
	$(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))
top13-clock-cells: top13-recover
	python3 flow/common/clock_cells.py $(ECO_TOP)/eco/eco.def --clocks core_clk fabric_clk \
		--libs $(CLOCK_CELL_LIBS) > $(TOP13)/clock_cells_12.txt
	python3 flow/common/clock_cells.py $(TOP13)/recover/recovered.def --clocks core_clk fabric_clk \
		--libs $(CLOCK_CELL_LIBS) > $(TOP13)/clock_cells_13.txt
	tail -n 8 $(TOP13)/clock_cells_12.txt $(TOP13)/clock_cells_13.txt

# Uncommon core_clk path of each kind of register pair, on release 1.2's
# ECO'd top and on the 1.3 top's routed database
TOP13_UNCOMMON ?= $(TOP13)/uncommon
TOP13_UNCOMMON_INPUTS = flow/top13/uncommon.tcl flow/top/clock_balance.tcl $(TOP13_COMMON) \
	$(call eco_tile_views,$(TOP_TILE_INSERTION))
.PHONY: top13-uncommon
top13-uncommon: eco-top top13-route
	$(STAGE) $(TOP13_UNCOMMON)/release_12 --inputs $(ECO_TOP)/eco/eco.odb $(TOP13_UNCOMMON_INPUTS) \
		--outputs uncommon.txt uncommon_pairs.txt -- env $(TOP13_ENV) FLOW_IN=$(ECO_TOP)/eco/eco.odb \
		FLOW_OUT=$(TOP13_UNCOMMON)/release_12 $(ROUTER) flow/top13/uncommon.tcl
	$(STAGE) $(TOP13_UNCOMMON)/release_13 --inputs $(TOP13_ROUTE)/routed.odb $(TOP13_UNCOMMON_INPUTS) \
		--outputs uncommon.txt uncommon_pairs.txt -- env $(TOP13_ENV) FLOW_IN=$(TOP13_ROUTE)/routed.odb \
		FLOW_OUT=$(TOP13_UNCOMMON)/release_13 $(ROUTER) flow/top13/uncommon.tcl
	@cat $(TOP13_UNCOMMON)/release_12/uncommon.txt $(TOP13_UNCOMMON)/release_13/uncommon.txt

# Hold buffers of each top by the units that their shortest paths join
TOP13_HOLD_KINDS ?= $(TOP13)/hold_kinds
TOP13_HOLD_KINDS_INPUTS = flow/top13/hold_paths.tcl $(TOP13_COMMON)
.PHONY: top13-hold-kinds
top13-hold-kinds: eco-top top13-repair
	$(STAGE) $(TOP13_HOLD_KINDS)/release_12 --inputs $(ECO_TOP)/eco/eco.odb $(TOP13_HOLD_KINDS_INPUTS) \
		--outputs hold_paths.txt -- env $(TOP13_ENV) FLOW_IN=$(ECO_TOP)/eco/eco.odb \
		FLOW_OUT=$(TOP13_HOLD_KINDS)/release_12 $(ROUTER) flow/top13/hold_paths.tcl
	$(STAGE) $(TOP13_HOLD_KINDS)/release_13 --inputs $(TOP13_REPAIR)/routed.odb $(TOP13_HOLD_KINDS_INPUTS) \
		--outputs hold_paths.txt -- env $(TOP13_ENV) FLOW_IN=$(TOP13_REPAIR)/routed.odb \
		FLOW_OUT=$(TOP13_HOLD_KINDS)/release_13 $(ROUTER) flow/top13/hold_paths.tcl
	python3 flow/top13/hold_kinds.py $(TOP13_HOLD_KINDS)/release_12/hold_paths.txt \
		$(TOP13_HOLD_KINDS)/release_13/hold_paths.txt --names 1.2 1.3 | tee $(TOP13_HOLD_KINDS)/hold_kinds.txt

# Targets of release 1.3 that the sign-off's figures do not carry, each
# against release 1.2's ECO'd top: the top's own leakage at SS at or below
# release 1.0's 662.7 uW, fewer clock buffers, and fewer hold buffers of
# each kind, counted by cause from each layout's scan DEF.
TOP13_LEAKAGE_MAX_UW := 662.7
.PHONY: top13-targets
top13-targets: top13-leakage top13-clock-cells eco-top
	@mkdir -p $(TOP13)/targets
	python3 flow/common/cell_growth.py $(TOP)/scan/scan.def $(ECO_TOP)/eco/eco.def --names scan eco \
		> $(TOP13)/targets/growth_12.txt
	python3 flow/common/cell_growth.py $(TOP13)/scan/scan.def $(TOP13)/recover/recovered.def --names scan top13 \
		> $(TOP13)/targets/growth_13.txt
	@python3 flow/top13/targets.py --leakage $(TOP13)/leakage/leakage.txt --leakage-max $(TOP13_LEAKAGE_MAX_UW) \
		--clock-cells $(TOP13)/clock_cells_12.txt $(TOP13)/clock_cells_13.txt \
		--growth $(TOP13)/targets/growth_12.txt $(TOP13)/targets/growth_13.txt

# Power at the sustained workload with a window of 4096, for the ECO'd tile
# and top of release 1.2 and the top of release 1.3, beside the sign-off's
# figures with no window
POWER_WINDOW_CONFIGS := kab_tile_eco kamsack_abe_eco kamsack_abe_13
.PHONY: power-window
power-window: top-sram-views
	@for name in $(POWER_WINDOW_CONFIGS); do \
		$(SIGNOFF) signoff/$${name}_window.toml --only power --out build/signoff_window/$$name > /dev/null 2>&1; \
		python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); print(sys.argv[2], r["verdict"], "%.2f mW" % r["figures"]["power_mw"])' \
			build/signoff_window/$$name/report.json $$name || exit 1; \
	done
