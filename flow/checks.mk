# Project checks that the sign-off does not make: Vt mix, utilization,
# skew at the tiles' clock pins and flat timing across the hierarchy

CHECKS := build/checks
CHECK_CASES := tests/cases/checks

# The top's latest views: recovered, routed or placed, whichever exists first
latest = $(firstword $(wildcard $(1) $(2)) $(3))

# Vt mix
VT_MIX_TILE_NETLIST ?= $(TILE)/recover/recovered.v
VT_MIX_TOP_NETLIST ?= $(call latest,$(TOP)/recover/recovered.v,$(TOP)/route/routed.v,$(TOP)/place/placed.v)
VT_MIX_TOP_MACROS := kab_tile $(TOP_MACROS)

.PHONY: vt-mix-tile vt-mix-top
vt-mix-tile:
	python3 flow/checks/vt_mix.py $(VT_MIX_TILE_NETLIST) --top kab_tile

vt-mix-top:
	python3 flow/checks/vt_mix.py $(VT_MIX_TOP_NETLIST) --top kamsack_abe --macro $(VT_MIX_TOP_MACROS)

# utilization
UTILIZATION_TILE_DEF ?= $(TILE)/recover/recovered.def
UTILIZATION_TOP_DEF ?= $(call latest,$(TOP)/recover/recovered.def,$(TOP)/route/routed.def,$(TOP)/place/placed.def)
UTILIZATION_TOP_LEFS ?= $(TOP_LEFS)

.PHONY: utilization-tile utilization-top
utilization-tile:
	python3 flow/checks/utilization.py $(UTILIZATION_TILE_DEF) --settings $(TILE_SETTINGS) --lef $(TILE_LEFS)

utilization-top:
	python3 flow/checks/utilization.py $(UTILIZATION_TOP_DEF) --settings $(TOP_SETTINGS) --lef $(UTILIZATION_TOP_LEFS)

# Clock arrival at the tiles' registers against the spine registers that
# exchange data with them. The routed tile gives its own insertion delay at
# each corner first, and the top then adds it to the arrival at each tile's
# clk pin. Both levels' constraints keep 27 ps of setup uncertainty for the
# clock's skew and jitter, the only margin that the port budgets leave, so a
# tile's registers may stand at most that far from their partners.
CLOCK_PORTS_OUT := $(CHECKS)/tile_clock_ports
CLOCK_PORTS_LIMIT_PS := 27
CLOCK_PORTS_TILE_DB ?= $(TILE)/recover/recovered.odb
CLOCK_PORTS_TILE_VIEWS ?= $(TILE)/views
CLOCK_PORTS_CORNERS := slow fast
CLOCK_PORTS_INPUTS := bc_* ld_*
CLOCK_PORTS_OUTPUTS := res_*

# The top's database with the latest clock tree. With CLOCK_PORTS_LEVEL=tile
# the routed tile stands in for the top, its clk port for the tile's pin.
CLOCK_PORTS_LEVEL ?= top
ifeq ($(CLOCK_PORTS_LEVEL),tile)
CLOCK_PORTS_DB ?= $(CLOCK_PORTS_TILE_DB)
CLOCK_PORTS_LEVEL_LEFS = $(TILE_LEFS)
CLOCK_PORTS_LEVEL_LIBS = $(TILE_LIBS_$(call uppercase,$(1)))
CLOCK_PORTS_LEVEL_SDC = $(TILE)/views/kab_tile_views.sdc
CLOCK_PORTS_LEVEL_CLOCK := clk
else
CLOCK_PORTS_DB ?= $(call latest,$(TOP)/recover/recovered.odb,$(TOP)/route/routed.odb,$(TOP)/clock_tree/clock_tree.odb)
CLOCK_PORTS_LEVEL_LEFS = $(TOP_LEFS)
CLOCK_PORTS_LEVEL_LIBS = $(call asap7_libs,$(TILE_CORNER_NAME_$(1)),$(TOP_SYNTH_VT)) $(TOP_MACRO_LIBS) \
	$(CLOCK_PORTS_TILE_VIEWS)/$(1)/kab_tile_$(TILE_CORNER_NAME_$(1)).lib
CLOCK_PORTS_LEVEL_SDC = $(TOP_SDC_FUNC)
CLOCK_PORTS_LEVEL_CLOCK := core_clk
endif
# A routed or recovered database is extracted, a placed one estimated.
# CLOCK_PORTS_EXTRACTED adds patterns of other routed databases.
CLOCK_PORTS_EXTRACTED ?=
clock_ports_parasitics = $(if $(filter %routed.odb %recovered.odb $(CLOCK_PORTS_EXTRACTED),$(1)),extract,placement)

# role, corner, database, LEFs, libraries, constraints, clock, folder and,
# in place of the tile's own, a view
clock_ports_command = env CHECK_ROLE=$(1) CHECK_CORNER=$(TILE_CORNER_NAME_$(2)) CHECK_OUT=$(8)/$(2) \
	CHECK_DB=$(3) CHECK_LEFS="$(4)" CHECK_LIBS="$(5)" CHECK_SDC=$(6) CHECK_CLOCK=$(7) \
	CHECK_PARASITICS=$(call clock_ports_parasitics,$(3)) CHECK_PLATFORM=$(PLATFORM) CHECK_THREADS=$(THREADS) \
	CHECK_LIMIT_PS=$(CLOCK_PORTS_LIMIT_PS) CHECK_INPUTS="$(CLOCK_PORTS_INPUTS)" CHECK_OUTPUTS="$(CLOCK_PORTS_OUTPUTS)" \
	CHECK_VIEW=$(or $(9),$(CLOCK_PORTS_VIEW_$(2))) CHECK_BLOCK=kab_tile CHECK_INSERTION=$(8)/$(2)/insertion.tcl \
	timeout $(CLOCK_PORTS_TIMEOUT) $(ROUTER) flow/checks/clock_ports.tcl
clock_ports_run = $(call clock_ports_command,$(1),$(2),$(3),$(4),$(5),$(6),$(7),$(CLOCK_PORTS_OUT)) \
	> $(CLOCK_PORTS_OUT)/$(1)_$(2).log 2>&1 || echo $(1)/$(2) >> $(CLOCK_PORTS_OUT)/failed; \
	sed -n '/^block \|^insertion\|^g_tile\|^clk \|^tiles\|^PASS\|^FAIL\|^\[ERROR/p' $(CLOCK_PORTS_OUT)/$(1)_$(2).log;
CLOCK_PORTS_VIEW_slow ?= $(CLOCK_PORTS_TILE_VIEWS)/slow/kab_tile_SS.lib
CLOCK_PORTS_VIEW_fast ?= $(CLOCK_PORTS_TILE_VIEWS)/fast/kab_tile_FF.lib
CLOCK_PORTS_TIMEOUT ?= 1800

.PHONY: tile-clock-ports
tile-clock-ports:
	@rm -rf $(CLOCK_PORTS_OUT)
	@mkdir -p $(addprefix $(CLOCK_PORTS_OUT)/,$(CLOCK_PORTS_CORNERS))
	@$(foreach corner,$(CLOCK_PORTS_CORNERS),$(call clock_ports_run,block,$(corner),$(CLOCK_PORTS_TILE_DB),$(TILE_LEFS),$(TILE_LIBS_$(call uppercase,$(corner))),$(TILE)/views/kab_tile_views.sdc,clk))
	@$(foreach corner,$(CLOCK_PORTS_CORNERS),$(call clock_ports_run,level,$(corner),$(CLOCK_PORTS_DB),$(CLOCK_PORTS_LEVEL_LEFS),$(call CLOCK_PORTS_LEVEL_LIBS,$(corner)),$(CLOCK_PORTS_LEVEL_SDC),$(CLOCK_PORTS_LEVEL_CLOCK)))
	@if [ -e $(CLOCK_PORTS_OUT)/failed ]; then echo "tile clock ports: failed in" $$(cat $(CLOCK_PORTS_OUT)/failed); exit 1; fi
	@echo "tile clock ports: 0 failed"

# Flat timing of the top with every tile's routed netlist and parasitics
# under it, from the whole sign-off runs of both levels in their default
# folders. Each mode and corner is a session of its own.
FLAT_OUT := $(CHECKS)/flat_timing
FLAT_TOP ?= kamsack_abe
FLAT_TOP_SIGNOFF ?= build/signoff/kamsack_abe
FLAT_TOP_NETLIST ?= $(FLAT_TOP_SIGNOFF)/layout/final.v
FLAT_TOP_SPEF_SS ?= $(FLAT_TOP_SIGNOFF)/parasitics/SS.spef
FLAT_TOP_SPEF_FF ?= $(FLAT_TOP_SIGNOFF)/parasitics/FF.spef
FLAT_BLOCK ?= kab_tile
FLAT_TILE_SIGNOFF ?= build/signoff/kab_tile
FLAT_TILE_NETLIST ?= $(FLAT_TILE_SIGNOFF)/layout/final.v
FLAT_TILE_SPEF_SS ?= $(FLAT_TILE_SIGNOFF)/parasitics/SS.spef
FLAT_TILE_SPEF_FF ?= $(FLAT_TILE_SIGNOFF)/parasitics/FF.spef
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS FF
FLAT_SDC_func ?= $(TOP_SDC_FUNC)
FLAT_SDC_shift ?= $(TOP_SDC_SHIFT)
# With FLAT_SDC_DIR, each mode and corner takes stand-alone constraints
# from MODE_CORNER/LEVEL_MODE_CORNER.sdc there in place of the mode's.
FLAT_SDC_DIR ?=
FLAT_VT := RVT LVT SLVT
FLAT_LIBS_SS := $(call asap7_libs,SS,$(FLAT_VT)) $(TOP_MACRO_LIBS)
FLAT_LIBS_FF := $(call asap7_libs,FF,$(FLAT_VT)) $(TOP_MACRO_LIBS)
FLAT_TIMEOUT ?= 1800

# mode, corner
flat_run = env CHECK_OUT=$(FLAT_OUT)/$(1)_$(2) CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_THREADS=$(THREADS) \
	CHECK_LIBS="$(FLAT_LIBS_$(2))" CHECK_TOP=$(FLAT_TOP) CHECK_BLOCK=$(FLAT_BLOCK) \
	CHECK_NETLISTS="$(if $(FLAT_BLOCK),$(FLAT_TILE_NETLIST)) $(FLAT_TOP_NETLIST)" \
	CHECK_SPEF=$(FLAT_TOP_SPEF_$(2)) CHECK_BLOCK_SPEF=$(if $(FLAT_BLOCK),$(FLAT_TILE_SPEF_$(2))) \
	CHECK_SDC=$(if $(FLAT_SDC_DIR),$(FLAT_SDC_DIR)/$(1)_$(2)/$(FLAT_TOP)_$(1)_$(2).sdc,$(FLAT_SDC_$(1))) timeout $(FLAT_TIMEOUT) $(ROUTER) flow/checks/flat_timing.tcl \
	> $(FLAT_OUT)/$(1)_$(2).log 2>&1 || echo $(1)/$(2) >> $(FLAT_OUT)/failed; \
	grep -h '^\[ERROR' $(FLAT_OUT)/$(1)_$(2).log; tail -n 1 $(FLAT_OUT)/$(1)_$(2).log;

.PHONY: flat-timing
flat-timing:
	@rm -rf $(FLAT_OUT)
	@mkdir -p $(FLAT_OUT)
	@$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_run,$(mode),$(corner))))
	@if [ -e $(FLAT_OUT)/failed ]; then echo "flat timing: failed in" $$(cat $(FLAT_OUT)/failed); exit 1; fi
	@echo "flat timing: 0 failed"

# Every check must fail on a bad input, and on one that it cannot read. A
# run passes here only if the check printed its own verdict line, so that a
# crash does not count as a caught fault.
SELFTEST := $(CHECKS)/selftest
expect_failure = if $(2) > $(SELFTEST)/$(1).log 2>&1; then \
		echo "checks-selftest: $(1) passed a bad input"; exit 1; \
	elif ! grep -q -E '$(3)' $(SELFTEST)/$(1).log; then \
		echo "checks-selftest: $(1) stopped without its verdict, see $(SELFTEST)/$(1).log"; exit 1; \
	else echo "checks-selftest: $(1) failed as it should"; fi

# A top with two copies of a two-register block, whose slow parasitics make
# the block's inner path miss by far
FLAT_CASE_DIR := $(CHECK_CASES)/flat
FLAT_CASE := FLAT_TOP=flat_top FLAT_BLOCK=flat_block FLAT_MODES=case FLAT_CORNERS=SS \
	FLAT_SDC_case=$(FLAT_CASE_DIR)/flat_top.sdc FLAT_TOP_NETLIST=$(FLAT_CASE_DIR)/flat_top.v \
	FLAT_TOP_SPEF_SS=$(FLAT_CASE_DIR)/flat_top.spef FLAT_TILE_NETLIST=$(FLAT_CASE_DIR)/flat_block.v

# The routed tile checked against a copy of its view whose clock tree paths
# start at 1,000 ps, and against its own insertion made 100 ps late
CLOCK_PORTS_SELFTEST := $(SELFTEST)/clock_ports

.PHONY: checks-selftest
checks-selftest:
	@mkdir -p $(SELFTEST)
	@$(call expect_failure,vt_mix_limits,python3 flow/checks/vt_mix.py $(CHECK_CASES)/vt_mix_slvt.v --top vt_mix_slvt,^vt mix: [1-9] failed)
	@$(call expect_failure,vt_mix_missing,python3 flow/checks/vt_mix.py $(SELFTEST)/missing.v --top kab_tile,^vt mix: could not read)
	@$(call expect_failure,utilization_limits,python3 flow/checks/utilization.py $(CHECK_CASES)/utilization_full.def \
		--settings $(TILE_SETTINGS) --lef $(TILE_LEFS),^utilization: [1-9] failed)
	@$(call expect_failure,utilization_missing,python3 flow/checks/utilization.py $(SELFTEST)/missing.def \
		--settings $(TOP_SETTINGS) --lef $(TOP_LEFS),^utilization: could not read)
	@rm -rf $(CLOCK_PORTS_SELFTEST)
	@mkdir -p $(CLOCK_PORTS_SELFTEST)/slow
	@awk '/_clock_tree_path;/ { path = 1 } path && /values\(/ { sub(/values\("[-0-9.]+/, "values(\"1000"); path = 0 } 1' \
		$(CLOCK_PORTS_VIEW_slow) > $(CLOCK_PORTS_SELFTEST)/late_view.lib
	@$(call expect_failure,clock_ports_late_view,$(call clock_ports_command,block,slow,$(CLOCK_PORTS_TILE_DB),$(TILE_LEFS),$(TILE_LIBS_SLOW),$(TILE)/views/kab_tile_views.sdc,clk,$(CLOCK_PORTS_SELFTEST),$(CLOCK_PORTS_SELFTEST)/late_view.lib),^FAIL  view m.._clock_tree_path: 1000.0 ps)
	@python3 -c 'import re, sys; path = sys.argv[1]; text = open(path).read(); \
		open(path, "w").write(re.sub(r"port_mean ([-0-9.]+)", lambda m: f"port_mean {float(m.group(1)) + 100}", text))' \
		$(CLOCK_PORTS_SELFTEST)/slow/insertion.tcl
	@$(call expect_failure,clock_ports_late_tile,$(call clock_ports_command,level,slow,$(CLOCK_PORTS_TILE_DB),$(TILE_LEFS),$(TILE_LIBS_SLOW),$(TILE)/views/kab_tile_views.sdc,clk,$(CLOCK_PORTS_SELFTEST)),^FAIL  clk SS: port registers .100)
	@$(call expect_failure,clock_ports_missing,$(call clock_ports_command,level,slow,$(SELFTEST)/missing.odb,$(TILE_LEFS),$(TILE_LIBS_SLOW),$(TILE)/views/kab_tile_views.sdc,clk,$(CLOCK_PORTS_SELFTEST)),^FAIL  tile clock ports SS)
	@$(MAKE) --no-print-directory flat-timing $(FLAT_CASE) FLAT_TILE_SPEF_SS=$(FLAT_CASE_DIR)/flat_block.spef \
		FLAT_OUT=$(SELFTEST)/flat_good_block > $(SELFTEST)/flat_timing_good_block.log 2>&1 \
		|| { echo "checks-selftest: flat timing failed the good case, see $(SELFTEST)/flat_timing_good_block.log"; exit 1; }
	@echo "checks-selftest: flat timing passed its good case"
	@$(call expect_failure,flat_timing_slow_block,$(MAKE) --no-print-directory flat-timing $(FLAT_CASE) \
		FLAT_TILE_SPEF_SS=$(FLAT_CASE_DIR)/flat_block_slow.spef FLAT_OUT=$(SELFTEST)/flat_slow_block,^flat timing: failed)
	@$(call expect_failure,flat_timing_missing,$(MAKE) --no-print-directory flat-timing $(FLAT_CASE) \
		FLAT_TILE_SPEF_SS=$(SELFTEST)/missing.spef FLAT_OUT=$(SELFTEST)/flat_missing,^flat timing: failed)
	@$(call expect_failure,cell_growth_no_nets,python3 flow/common/cell_growth.py \
		$(CHECK_CASES)/cell_growth_no_nets.def $(CHECK_CASES)/cell_growth_no_nets.def,^cell_growth: no NETS)
	@$(call expect_failure,cell_growth_bad_net,python3 flow/common/cell_growth.py \
		$(CHECK_CASES)/cell_growth_bad_net.def $(CHECK_CASES)/cell_growth_bad_net.def,^cell_growth: unreadable net)
	@sed -f $(CHECK_CASES)/chain_cut.sed $(TILE)/clock_tree/clock_tree.def > $(SELFTEST)/chain_cut.def
	@$(call expect_failure,floorplan_chain_cut,python3 flow/check_floorplan.py --level tile --settings $(TILE_SETTINGS) \
		--def $(TILE)/place/placed.def --chains-def $(SELFTEST)/chain_cut.def --lef $(TILE_LEFS),forks or ends after)
