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

# Stand-alone constraints, one file a level, mode and corner. The mode
# constraints source the sign-off's helper for their port budgets, so each
# copy takes the helper's reference register at that corner from a session
# on the extracted layout, with the timer that the read-back gives the mode.
# The views constraints are the functional ones without set_driving_cell.
HANDOFF_MODES := func shift
HANDOFF_SDC_TIMER_func = $(TIMER)
HANDOFF_SDC_TIMER_shift = $(ROUTER)
HANDOFF_VT := RVT LVT SLVT
handoff_sdc_libs_kab_tile = $(call asap7_libs,$(TILE_CORNER_NAME_$(1)),$(HANDOFF_VT))
handoff_sdc_libs_kamsack_abe = $(call asap7_libs,$(TILE_CORNER_NAME_$(1)),$(HANDOFF_VT)) $(TOP_MACRO_LIBS) \
	$(or $(2),$(TILE)/views)/$(1)/kab_tile_$(TILE_CORNER_NAME_$(1)).lib

# level, build folder, mode, corner and, where they are not the recovered
# database's, the netlist and the tile's views
handoff_sdc_stage = $(STAGE) $(2)/views/sdc/$(3)_$(TILE_CORNER_NAME_$(4)) --inputs $(or $(5),$(2)/recover/recovered.v) \
	$(2)/views/spef/$(1).spef constraints/$(1)_$(3).sdc flow/common/handoff_sdc.tcl $(call handoff_sdc_libs_$(1),$(4),$(6)) \
	--outputs $(1)_$(3)_$(TILE_CORNER_NAME_$(4)).sdc -- env SDC_LIBS="$(call handoff_sdc_libs_$(1),$(4),$(6))" \
	SDC_NETLIST=$(or $(5),$(2)/recover/recovered.v) SDC_TOP=$(1) SDC_SPEF=$(2)/views/spef/$(1).spef \
	SDC_IN=constraints/$(1)_$(3).sdc SDC_CORNER=$(TILE_CORNER_NAME_$(4)) \
	SDC_OUT=$(2)/views/sdc/$(3)_$(TILE_CORNER_NAME_$(4))/$(1)_$(3)_$(TILE_CORNER_NAME_$(4)).sdc \
	$(HANDOFF_SDC_TIMER_$(3)) flow/common/handoff_sdc.tcl

# level, build folder, corner
handoff_views_sdc = mkdir -p $(2)/views/sdc/views_$(TILE_CORNER_NAME_$(3)) && \
	{ echo "\# generated from $(1)_func_$(TILE_CORNER_NAME_$(3)).sdc by flow/handoff.mk, without driving cells"; \
	  grep -v set_driving_cell $(2)/views/sdc/func_$(TILE_CORNER_NAME_$(3))/$(1)_func_$(TILE_CORNER_NAME_$(3)).sdc; } \
	> $(2)/views/sdc/views_$(TILE_CORNER_NAME_$(3))/$(1)_views_$(TILE_CORNER_NAME_$(3)).sdc

.PHONY: tile-sdc top-sdc
tile-sdc: tile-spef
	$(foreach corner,$(TILE_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc_stage,kab_tile,$(TILE),$(mode),$(corner)) &&) \
		$(call handoff_views_sdc,kab_tile,$(TILE),$(corner)) &&) true

top-sdc: top-spef tile-views
	$(foreach corner,$(TILE_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc_stage,kamsack_abe,$(TOP),$(mode),$(corner)) &&) \
		$(call handoff_views_sdc,kamsack_abe,$(TOP),$(corner)) &&) true

# The collected views. Each entry is level, kind, corner or mode, source
# and the name in the level's folder. A third argument names a netlist other
# than the recovered one.
handoff_entries = \
	$(1) gds - $(2)/gds/$(1).gds $(1).gds \
	$(1) lef - $(2)/views/lef/$(1).lef $(1).lef \
	$(foreach corner,$(TILE_CORNERS),$(1) liberty $(TILE_CORNER_NAME_$(corner)) \
		$(2)/views/$(corner)/$(1)_$(TILE_CORNER_NAME_$(corner)).lib $(1)_$(TILE_CORNER_NAME_$(corner)).lib) \
	$(1) netlist - $(or $(3),$(2)/recover/recovered.v) $(1).v \
	$(1) spef SS,TT,FF $(2)/views/spef/$(1).spef $(1).spef \
	$(foreach corner,$(TILE_CORNER_NAME_slow) $(TILE_CORNER_NAME_typical) $(TILE_CORNER_NAME_fast),$(foreach mode,$(HANDOFF_MODES) views,\
		$(1) sdc $(mode)/$(corner) $(2)/views/sdc/$(mode)_$(corner)/$(1)_$(mode)_$(corner).sdc $(1)_$(mode)_$(corner).sdc))
HANDOFF_ENTRIES = $(call handoff_entries,kab_tile,$(TILE)) $(call handoff_entries,kamsack_abe,$(TOP))
HANDOFF_SOURCES = $(foreach index,$(shell seq 4 5 $(words $(HANDOFF_ENTRIES))),$(word $(index),$(HANDOFF_ENTRIES)))
HANDOFF_NOTES = \
	--note "*:spef" "The kit has one set of extraction rules, so this one extraction serves SS, TT and FF." \
	--note "*:liberty" "Written one corner a session from the views constraints, on the extracted layout with propagated clocks. Its setup and hold checks include the 5% OCV, and its delays stand at nominal for the reader's timer to derate." \
	--note "kamsack_abe:liberty" "Each corner holds the tile model of that corner. The SRAMs have typical views only, which stand at every corner." \
	--note "*:netlist" "The recovered netlist." \
	--note "kamsack_abe:gds" "Merged with the tile GDS. The SRAMs have no layout in the kit and stay empty cells." \
	--note "*:sdc" "One file a mode and corner, standing alone. The port delays count from the clock pin of the register nearest the mean clock arrival at that corner, which each file names with -reference_pin. The views constraints are the functional ones without set_driving_cell."
HANDOFF_COMMIT = $(shell git rev-parse HEAD)
HANDOFF_CHANGES = $(shell git status --porcelain | wc -l)

handoff: tile-gds tile-views tile-spef tile-sdc top-gds top-views top-sdc
	$(STAGE) $(HANDOFF) --inputs $(HANDOFF_SOURCES) flow/common/handoff.py --outputs manifest.json manifest.txt \
		-- python3 flow/common/handoff.py --out $(HANDOFF) --commit $(HANDOFF_COMMIT) \
		--changes $(HANDOFF_CHANGES) --entries $(HANDOFF_ENTRIES) $(HANDOFF_NOTES)
	@cat $(HANDOFF)/manifest.txt

# Read-back of the views with the tools that consume them. The router reads
# each LEF, which must match the GDS and the netlist's ports. A timer reads
# each netlist with its SPEF, Liberty and mode constraints, and the worst
# setup at SS and hold at FF must come within HANDOFF_TOLERANCE_PS of the
# level's last whole sign-off run on the same layout (setup within 1% of the
# mode's shortest period, if that is more). Each level's timing models must
# give every port's slack within HANDOFF_MODEL_TOLERANCE_PS of its netlist,
# both timed with zero port delays.
#
# The functional mode and the models are timed by OpenSTA, since the router's
# timer read setup well below the sign-off's on the sign-off's own inputs.
# Shift is timed by the router: with scan_en held at 1, OpenSTA passes no
# clock through the clock gates and leaves most registers untimed.
HANDOFF_CHECK := build/checks/handoff
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_TILE_DEF ?= $(TILE)/recover/recovered.def
HANDOFF_TOP_DEF ?= $(TOP)/recover/recovered.def
HANDOFF_TOLERANCE_PS := 10
HANDOFF_MODEL_TOLERANCE_PS := 10

# The reset pins are bounded by set_max_delay -ignore_clock_latency, which a
# Liberty arc cannot hold, so the top's models give them an ordinary setup
# check against the clock instead, 300 to 575 ps looser. The integrator takes
# that bound from the constraints.
HANDOFF_MODEL_EXEMPT := core_rst_n:setup fabric_rst_n:setup

HANDOFF_LEVELS ?= kab_tile kamsack_abe
HANDOFF_MODEL_LEVELS ?= kab_tile kamsack_abe
HANDOFF_CHECK_ARGS = --router "$(ROUTER)" \
	--timer func "$(TIMER)" --timer views "$(TIMER)" --timer shift "$(ROUTER)" \
	--tech-lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef --lyt $(PLATFORM)/KLayout/asap7.lyt \
	$(foreach corner,SS TT FF,--cell-libs $(corner) "$(call asap7_libs,$(corner),$(HANDOFF_VT))") \
	--macro-libs "$(TOP_MACRO_LIBS)" --blocks kamsack_abe kab_tile \
	--defs kab_tile $(HANDOFF_TILE_DEF) --defs kamsack_abe $(HANDOFF_TOP_DEF) \
	--signoff $(HANDOFF_SIGNOFF) --tolerance-ps $(HANDOFF_TOLERANCE_PS) --tolerance-period 0.01 \
	--model-tolerance-ps $(HANDOFF_MODEL_TOLERANCE_PS) --model-exempt $(HANDOFF_MODEL_EXEMPT) --threads $(THREADS)

.PHONY: handoff-check
handoff-check:
	@rm -rf $(HANDOFF_CHECK)
	python3 flow/checks/handoff_check.py --handoff $(HANDOFF) --out $(HANDOFF_CHECK) $(HANDOFF_CHECK_ARGS) \
		--levels $(HANDOFF_LEVELS) --model-levels $(HANDOFF_MODEL_LEVELS)

# Each bad case is the good hand-off with one view edited by a sed script of
# tests/cases/handoff, read back for the tile alone in the part that must
# catch it. The other views are links to the good ones.
HANDOFF_SELFTEST := build/checks/handoff_selftest
HANDOFF_CASES := tests/cases/handoff

# case, edited view, parts checked
handoff_case = rm -rf $(HANDOFF_SELFTEST)/$(1) && mkdir -p $(HANDOFF_SELFTEST)/$(1) && \
	cp -rs $(abspath $(HANDOFF))/. $(HANDOFF_SELFTEST)/$(1)/ && rm $(HANDOFF_SELFTEST)/$(1)/$(2) && \
	$(if $(wildcard $(HANDOFF_CASES)/$(1).sed),sed -f $(HANDOFF_CASES)/$(1).sed $(HANDOFF)/$(2) > $(HANDOFF_SELFTEST)/$(1)/$(2) &&) \
	python3 flow/checks/handoff_check.py --handoff $(HANDOFF_SELFTEST)/$(1) --out $(HANDOFF_SELFTEST)/$(1)_out \
	$(HANDOFF_CHECK_ARGS) --levels kab_tile --model-levels kab_tile --parts $(3)

# the verdict that each case must give
HANDOFF_EXPECT_lef_missing_pin := ^FAIL  kab_tile LEF signal pins against netlist ports: 400 ports, 1 without a pin: res_valid
HANDOFF_EXPECT_lef_pin_layer := ^FAIL  kab_tile GDS labels on a LEF shape of their pin and layer: 1 astray: res_valid@M5
HANDOFF_EXPECT_manifest_checksum := ^FAIL  manifest: kab_tile/kab_tile.lef sha256 [0-9a-f]{64}, listed 0{64}
HANDOFF_EXPECT_manifest_missing := ^FAIL  manifest: kab_tile/kab_tile.v is missing
HANDOFF_EXPECT_sdc_period := ^FAIL  kab_tile func SS worst setup -[0-9.]+ ps is negative
HANDOFF_EXPECT_sdc_broken := ^FAIL  kab_tile func SS: the timer gave no figures
HANDOFF_EXPECT_sdc_helper := ^FAIL  kab_tile func SS: the timer gave no figures .*the constraints source /opt/signoff/sdc.tcl
HANDOFF_EXPECT_liberty_edge := ^FAIL  kab_tile model SS: .* [1-9][0-9]* apart: res_valid

# case, edited view, parts
handoff_expect = $(call expect_failure,handoff_$(1),$(call handoff_case,$(1),$(2),$(3)),$(HANDOFF_EXPECT_$(1)))

.PHONY: handoff-selftest
handoff-selftest:
	@mkdir -p $(SELFTEST)
	@$(call handoff_expect,lef_missing_pin,kab_tile/kab_tile.lef,lef)
	@$(call handoff_expect,lef_pin_layer,kab_tile/kab_tile.lef,lef)
	@$(call handoff_expect,manifest_checksum,manifest.json,manifest)
	@$(call handoff_expect,manifest_missing,kab_tile/kab_tile.v,manifest)
	@$(call handoff_expect,sdc_period,kab_tile/kab_tile_func_SS.sdc,timing)
	@$(call handoff_expect,sdc_broken,kab_tile/kab_tile_func_SS.sdc,timing)
	@$(call handoff_expect,sdc_helper,kab_tile/kab_tile_func_SS.sdc,timing)
	@$(call handoff_expect,liberty_edge,kab_tile/kab_tile_SS.lib,model)
