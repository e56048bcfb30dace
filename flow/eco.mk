# Release 1.2: the sliding-window mask as a functional ECO on release 1.1's
# recovered, routed databases. The frozen sources stay as they are; the
# patches in eco/ are applied to a copy under build/eco/src.

ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-sources

# The copy is renewed only where its content changes, so the stages that
# read it rerun only then.
eco-sources:
	@mkdir -p $(ECO) && scratch=$$(mktemp -d $(ECO)/src.XXXXXX) && \
	cp -r rtl tb model $$scratch/ && \
	for patch in $(ECO_PATCHES); do \
		patch --quiet --fuzz=0 --no-backup-if-mismatch -p1 -d $$scratch < $$patch || { rm -rf $$scratch; exit 1; }; \
	done && \
	mkdir -p $(ECO_SRC) && rsync -rc --delete $$scratch/ $(ECO_SRC)/ && rm -rf $$scratch
	@echo "eco-sources: $(ECO_SRC) from $(words $(ECO_PATCHES)) patches"

ECO_TILE := $(ECO)/tile
ECO_TOP := $(ECO)/top
ECO_TILE_DESIGN := designs/kab_tile_eco.json
ECO_TOP_DESIGN := designs/kamsack_abe_eco.json
eco_design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
ECO_TILE_RTL := $(call eco_design_files,$(ECO_TILE_DESIGN))
ECO_TOP_RTL := $(call eco_design_files,$(ECO_TOP_DESIGN))

.PHONY: eco-tile-synth eco-top-synth

# synthesis of the patched sources, with the base script and settings
eco-tile-synth: eco-sources $(TILE)/settings.mk
	$(STAGE) $(ECO_TILE)/synth --inputs $(ECO_TILE_RTL) $(TILE_SDC_FUNC) $(TILE_SETTINGS) tools/synth.tcl \
		--outputs synth.v -- env SYNTH_TOP=kab_tile SYNTH_OUT=$(ECO_TILE)/synth SYNTH_FILES="$(ECO_TILE_RTL)" \
		SYNTH_LIBS="$(TILE_LIBS_SLOW)" SYNTH_DONT_USE="$(TILE_SYNTH_DONT_USE)" \
		SYNTH_EFFORT=$(TILE_SYNTH_EFFORT) SYNTH_SDC=$(TILE_SDC_FUNC) THREADS=$(THREADS) $(SYNTHESIS)

eco-top-synth: eco-sources $(TOP)/settings.mk
	$(STAGE) $(ECO_TOP)/synth --inputs $(ECO_TOP_RTL) $(TOP_SDC_FUNC) $(TOP_SETTINGS) tools/synth.tcl \
		--outputs synth.v -- env SYNTH_TOP=kamsack_abe SYNTH_OUT=$(ECO_TOP)/synth SYNTH_FILES="$(ECO_TOP_RTL)" \
		SYNTH_LIBS="$(TOP_LIBS_SLOW) $(TOP_MACRO_LIBS)" SYNTH_DONT_USE="$(TOP_SYNTH_DONT_USE)" \
		SYNTH_BLACKBOXES="$(TOP_SYNTH_BLACKBOXES)" SYNTH_EFFORT=$(TOP_SYNTH_EFFORT) \
		SYNTH_SDC=$(TOP_SDC_FUNC) THREADS=$(THREADS) $(SYNTHESIS)

# ECO settings, beside the level's own
$(ECO)/%/eco_settings.tcl: flow/eco/%.toml flow/common/settings.py
	@mkdir -p $(@D)
	python3 flow/common/settings.py $< --prefix eco --tcl $@ --make $(@D)/eco_settings.mk

ECO_CELL_LEFS = $(filter %.lef,$(TILE_LEFS))
ECO_CELL_LIBS = $(foreach vt,$(TILE_SYNTH_VT),$(foreach group,SEQ INVBUF SIMPLE AO OA,$(firstword \
	$(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))

.PHONY: eco-tile-cones eco-tile-start eco-tile eco-tile-gds eco-tile-views eco-tile-flow

# registers that the patch changes, and their cones
eco-tile-cones: eco-tile-synth tile-synth
	$(STAGE) $(ECO_TILE)/cones --inputs $(TILE)/synth/synth.v $(ECO_TILE)/synth/synth.v flow/common/eco_cones.py \
		--outputs edits.tcl cones.txt -- python3 flow/common/eco_cones.py --base $(TILE)/synth/synth.v \
		--patched $(ECO_TILE)/synth/synth.v --lef $(ECO_CELL_LEFS) --liberty $(ECO_CELL_LIBS) \
		--out $(ECO_TILE)/cones/edits.tcl --report $(ECO_TILE)/cones/cones.txt
	@head -n 4 $(ECO_TILE)/cones/cones.txt

# The start layout's parasitics, as the sign-off extracts them
eco-tile-start: tile-recover
	$(STAGE) $(ECO_TILE)/start --inputs $(TILE)/recover/recovered.def signoff/kab_tile.toml signoff/kab_tile.limits.toml \
		--outputs signoff/parasitics/SS.spef signoff/parasitics/FF.spef -- \
		$(SIGNOFF) signoff/kab_tile.toml --only parasitics --out $(ECO_TILE)/start/signoff

eco-tile: eco-tile-cones eco-tile-start $(ECO_TILE)/eco_settings.tcl
	$(STAGE) $(ECO_TILE)/eco --inputs $(TILE)/recover/recovered.odb $(ECO_TILE)/cones/edits.tcl \
		$(ECO_TILE)/start/signoff/parasitics/SS.spef $(ECO_TILE)/start/signoff/parasitics/FF.spef \
		flow/common/eco.tcl $(ECO_TILE)/eco_settings.tcl $(LAYOUT_COMMON) \
		--outputs eco.odb eco.def eco.v summary.txt -- env $(LAYOUT_ENV) FLOW_LIBS_FAST="$(TILE_LIBS_FAST)" \
		FLOW_IN=$(TILE)/recover/recovered.odb FLOW_EDITS=$(ECO_TILE)/cones/edits.tcl \
		FLOW_SPEF_SLOW=$(ECO_TILE)/start/signoff/parasitics/SS.spef FLOW_SPEF_FAST=$(ECO_TILE)/start/signoff/parasitics/FF.spef \
		FLOW_ECO_SETTINGS=$(ECO_TILE)/eco_settings.tcl FLOW_OUT=$(ECO_TILE)/eco $(ROUTER) flow/common/eco.tcl
	@cat $(ECO_TILE)/eco/summary.txt
	python3 flow/common/eco_report.py --start $(TILE)/recover/recovered.def --final $(ECO_TILE)/eco/eco.def \
		--out $(ECO_TILE)/eco/changes.txt

eco-tile-gds: eco-tile
	$(STAGE) $(ECO_TILE)/gds --inputs $(ECO_TILE)/eco/eco.def flow/common/gds_merge.py --outputs kab_tile.gds -- \
		klayout -zz -r flow/common/gds_merge.py -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd lefs="$(TILE_LEFS)" \
		-rd cells="$(TILE_GDS)" -rd def=$(ECO_TILE)/eco/eco.def -rd out=$(ECO_TILE)/gds/kab_tile.gds

# the tile's views for the top, from the ECO'd database, one corner a session
eco-tile-views: eco-tile $(TILE)/views/kab_tile_views.sdc
	$(STAGE) $(ECO_TILE)/views/lef --inputs $(ECO_TILE)/eco/eco.odb flow/tile/abstract.tcl \
		--outputs kab_tile.lef -- env $(LAYOUT_ENV) FLOW_IN=$(ECO_TILE)/eco/eco.odb FLOW_OUT=$(ECO_TILE)/views/lef \
		$(ROUTER) flow/tile/abstract.tcl
	$(foreach corner,$(TILE_CORNERS),$(STAGE) $(ECO_TILE)/views/$(corner) \
		--inputs $(ECO_TILE)/eco/eco.odb flow/tile/timing_model.tcl $(TILE)/views/kab_tile_views.sdc \
		--outputs kab_tile_$(TILE_CORNER_NAME_$(corner)).lib port_insertion.txt -- env $(LAYOUT_ENV) \
		FLOW_LIBS="$(TILE_LIBS_$(call uppercase,$(corner)))" FLOW_SDC=$(TILE)/views/kab_tile_views.sdc \
		FLOW_CORNER=$(TILE_CORNER_NAME_$(corner)) FLOW_IN=$(ECO_TILE)/eco/eco.odb FLOW_OUT=$(ECO_TILE)/views/$(corner) \
		$(ROUTER) flow/tile/timing_model.tcl &&) true

eco-tile-picture: eco-tile
	$(STAGE) $(ECO_TILE)/picture --inputs $(ECO_TILE)/eco/eco.def flow/common/picture.tcl \
		--outputs eco.png eco_small.png -- env FLOW_LEFS="$(TILE_LEFS)" FLOW_DEF=$(ECO_TILE)/eco/eco.def \
		FLOW_IMAGE=$(ECO_TILE)/picture/eco.png FLOW_IMAGE_SMALL=$(ECO_TILE)/picture/eco_small.png \
		$(VIEWER) flow/common/picture.tcl

eco-tile-flow: eco-tile eco-tile-gds eco-tile-views eco-tile-picture

# The ECO'd netlist against the patched RTL, not against the netlist whose
# cones it took, in functional mode as the base run
ECO_TILE_NETLIST ?= $(ECO_TILE)/eco/eco.v
ECO_TILE_EQUIVALENCE ?= $(ECO_TILE)/equivalence
.PHONY: eco-tile-equivalence eco-tile-equivalence-selftest
eco-tile-equivalence: eco-tile
	$(EQUIVALENCE) --top kab_tile --netlist $(ECO_TILE_NETLIST) --stages $(ECO_TILE)/synth/stages \
		--folder $(ECO_TILE_EQUIVALENCE) --libs $(TILE_LIBS_SLOW) --rtl $(ECO_TILE_RTL) --clock clk \
		--constant scan_en=0 --remove-port scan_out --threads $(THREADS) --budget 1800

# The same run must fail on a copy whose window test reads window bit 1 in
# place of bit 0, and fail with the checker's own verdict.
eco-tile-equivalence-selftest: eco-tile
	@mkdir -p $(ECO_TILE)/equivalence_selftest
	python3 tests/cases/eco/wrong_window.py --netlist $(ECO_TILE)/eco/eco.v --register 'key_window[0]$$_DFF_P_' \
		--instead 'key_window[1]$$_DFF_P_' --out $(ECO_TILE)/equivalence_selftest/wrong_window.v
	@if $(MAKE) --no-print-directory eco-tile-equivalence ECO_TILE_NETLIST=$(ECO_TILE)/equivalence_selftest/wrong_window.v \
		ECO_TILE_EQUIVALENCE=$(ECO_TILE)/equivalence_selftest/run > $(ECO_TILE)/equivalence_selftest/log.txt 2>&1; then \
		echo "eco-tile-equivalence-selftest: the wrong window compare passed"; exit 1; \
	elif grep -q "^equivalence: kab_tile NOT equivalent" $(ECO_TILE)/equivalence_selftest/log.txt; then \
		echo "eco-tile-equivalence-selftest: the wrong window compare failed as it should"; \
	else echo "eco-tile-equivalence-selftest: stopped without a verdict, see $(ECO_TILE)/equivalence_selftest/log.txt"; exit 1; fi

# top: the ECO'd tile's views stand where the base flow reads the tile's
eco_tile_views = $(subst $(TILE)/views/,$(ECO_TILE)/views/,$(1))
ECO_TOP_LEFS = $(call eco_tile_views,$(TOP_LEFS))
ECO_TOP_ENV = $(call eco_tile_views,$(TOP_LAYOUT_ENV) $(TOP_FAST_ENV))
ECO_TOP_COMMON = $(call eco_tile_views,$(TOP_LAYOUT_COMMON) $(TOP_TILE_LIB_FAST))
ECO_TOP_CELL_LEFS = $(filter-out %/asap7_tech_1x_201209.lef,$(ECO_TOP_LEFS))

.PHONY: eco-top-cones eco-top-start eco-top eco-top-gds eco-top-picture eco-top-flow

eco-top-cones: eco-top-synth top-synth eco-tile-views
	$(STAGE) $(ECO_TOP)/cones --inputs $(TOP)/synth/synth.v $(ECO_TOP)/synth/synth.v flow/common/eco_cones.py \
		$(ECO_TILE)/views/lef/kab_tile.lef --outputs edits.tcl cones.txt -- python3 flow/common/eco_cones.py \
		--base $(TOP)/synth/synth.v --patched $(ECO_TOP)/synth/synth.v --lef $(ECO_TOP_CELL_LEFS) \
		--liberty $(ECO_CELL_LIBS) --out $(ECO_TOP)/cones/edits.tcl --report $(ECO_TOP)/cones/cones.txt
	@head -n 4 $(ECO_TOP)/cones/cones.txt

eco-top-start: top-recover top-sram-views
	$(STAGE) $(ECO_TOP)/start --inputs $(TOP)/recover/recovered.def signoff/kamsack_abe.toml \
		signoff/kamsack_abe.limits.toml signoff/kamsack_abe.power.toml \
		--outputs signoff/parasitics/SS.spef signoff/parasitics/FF.spef -- \
		$(SIGNOFF) signoff/kamsack_abe.toml --only parasitics --out $(ECO_TOP)/start/signoff

eco-top: eco-top-cones eco-top-start eco-tile-views $(ECO_TOP)/eco_settings.tcl
	$(STAGE) $(ECO_TOP)/eco --inputs $(TOP)/recover/recovered.odb $(ECO_TOP)/cones/edits.tcl \
		$(ECO_TOP)/start/signoff/parasitics/SS.spef $(ECO_TOP)/start/signoff/parasitics/FF.spef \
		flow/common/eco.tcl $(ECO_TOP)/eco_settings.tcl $(ECO_TOP_COMMON) \
		--outputs eco.odb eco.def eco.v summary.txt -- env $(ECO_TOP_ENV) \
		FLOW_IN=$(TOP)/recover/recovered.odb FLOW_EDITS=$(ECO_TOP)/cones/edits.tcl \
		FLOW_SPEF_SLOW=$(ECO_TOP)/start/signoff/parasitics/SS.spef FLOW_SPEF_FAST=$(ECO_TOP)/start/signoff/parasitics/FF.spef \
		FLOW_ECO_SETTINGS=$(ECO_TOP)/eco_settings.tcl FLOW_OUT=$(ECO_TOP)/eco $(ROUTER) flow/common/eco.tcl
	@cat $(ECO_TOP)/eco/summary.txt
	python3 flow/common/eco_report.py --start $(TOP)/recover/recovered.def --final $(ECO_TOP)/eco/eco.def \
		--out $(ECO_TOP)/eco/changes.txt

ECO_TOP_GDS := $(TILE_GDS) $(ECO_TILE)/gds/kab_tile.gds

eco-top-gds: eco-top eco-tile-gds
	$(STAGE) $(ECO_TOP)/gds --inputs $(ECO_TOP)/eco/eco.def flow/common/gds_merge.py $(ECO_TILE)/gds/kab_tile.gds \
		--outputs kamsack_abe.gds -- klayout -zz -r flow/common/gds_merge.py -rd tech=$(PLATFORM)/KLayout/asap7.lyt \
		-rd lefs="$(ECO_TOP_LEFS)" -rd cells="$(ECO_TOP_GDS)" -rd def=$(ECO_TOP)/eco/eco.def \
		-rd out=$(ECO_TOP)/gds/kamsack_abe.gds -rd allow_empty="fakeram.* fakeregfile.*"

eco-top-picture: eco-top
	$(STAGE) $(ECO_TOP)/picture --inputs $(ECO_TOP)/eco/eco.def flow/common/picture.tcl \
		--outputs eco.png eco_small.png -- env FLOW_LEFS="$(ECO_TOP_LEFS)" FLOW_DEF=$(ECO_TOP)/eco/eco.def \
		FLOW_IMAGE=$(ECO_TOP)/picture/eco.png FLOW_IMAGE_SMALL=$(ECO_TOP)/picture/eco_small.png \
		$(VIEWER) flow/common/picture.tcl

eco-top-flow: eco-top eco-top-gds eco-top-picture

ECO_TOP_NETLIST ?= $(ECO_TOP)/eco/eco.v
.PHONY: eco-top-equivalence
eco-top-equivalence: eco-top
	$(EQUIVALENCE) --top kamsack_abe --netlist $(ECO_TOP_NETLIST) --stages $(ECO_TOP)/synth/stages \
		--folder $(ECO_TOP)/equivalence --libs $(TOP_LIBS_SLOW) $(TOP_MACRO_LIBS) $(ECO_TILE)/views/slow/kab_tile_SS.lib \
		--rtl $(filter-out %/kab_tile.sv,$(ECO_TOP_RTL)) --clock core_clk fabric_clk \
		--constant scan_en=0 --remove-port scan_out --threads $(THREADS) --budget 1800

# Own-cell leakage at SS and TT, before and after the ECO
.PHONY: eco-leakage
eco-leakage: eco-tile eco-top
	$(foreach pair,$(TILE)/recover/recovered.odb:$(ECO_TILE)/leakage/base $(ECO_TILE)/eco/eco.odb:$(ECO_TILE)/leakage/eco,\
		$(STAGE) $(word 2,$(subst :, ,$(pair))) --inputs $(word 1,$(subst :, ,$(pair))) flow/common/leakage.tcl \
		--outputs leakage.txt -- env $(LAYOUT_ENV) FLOW_LIBS_TYPICAL="$(TILE_LIBS_TYPICAL)" \
		FLOW_IN=$(word 1,$(subst :, ,$(pair))) FLOW_OUT=$(word 2,$(subst :, ,$(pair))) $(ROUTER) flow/common/leakage.tcl &&) true
	$(foreach pair,$(TOP)/recover/recovered.odb:$(ECO_TOP)/leakage/base $(ECO_TOP)/eco/eco.odb:$(ECO_TOP)/leakage/eco,\
		$(STAGE) $(word 2,$(subst :, ,$(pair))) --inputs $(word 1,$(subst :, ,$(pair))) flow/common/leakage.tcl \
		--outputs leakage.txt -- env $(ECO_TOP_ENV) FLOW_LIBS_TYPICAL="$(TOP_LIBS_TYPICAL) $(TOP_MACRO_LIBS) \
		$(ECO_TILE)/views/typical/kab_tile_TT.lib" FLOW_IN=$(word 1,$(subst :, ,$(pair))) \
		FLOW_OUT=$(word 2,$(subst :, ,$(pair))) $(ROUTER) flow/common/leakage.tcl &&) true
	@for level in tile top; do for state in base eco; do \
		echo "$$level $$state: $$(tr '\n' ' ' < $(ECO)/$$level/leakage/$$state/leakage.txt)"; done; done
