# Routed-flow gate: every item of a routed level is clean or has its row in
# signoff/pending

ROUTE_GATE := build/gate
ROUTE_GATE_CASES := tests/cases/gate
ROUTE_GATE_PENDING ?= signoff/pending
ROUTE_REPORT := flow/common/route_report.tcl

# The routed databases under test, each with the DRC report that the router
# wrote beside it. Either can be pointed at a copy to show that the gate
# fails on it.
TILE_GATE_IN ?= $(TILE)/recover/recovered.odb
TILE_GATE_DRC ?= $(TILE)/route/drc.rpt
TOP_GATE_IN ?= $(TOP)/recover/recovered.odb
TOP_GATE_DRC ?= $(TOP)/route/drc.rpt

.PHONY: tile-route-gate top-route-gate gate-selftest gate-cut-selftest
tile-route-gate:
	$(STAGE) $(ROUTE_GATE)/tile --inputs $(TILE_GATE_IN) $(TILE_GATE_DRC) $(ROUTE_REPORT) $(LAYOUT_COMMON) \
		--outputs items.txt -- env $(LAYOUT_ENV) FLOW_LIBS_FAST="$(TILE_LIBS_FAST)" FLOW_IN=$(TILE_GATE_IN) \
		FLOW_DRC=$(TILE_GATE_DRC) FLOW_OUT=$(ROUTE_GATE)/tile $(ROUTER) $(ROUTE_REPORT)
	python3 flow/check_routed.py --report $(ROUTE_GATE)/tile/items.txt --pending $(ROUTE_GATE_PENDING) --level tile

top-route-gate:
	$(STAGE) $(ROUTE_GATE)/top --inputs $(TOP_GATE_IN) $(TOP_GATE_DRC) $(ROUTE_REPORT) $(TOP_LAYOUT_COMMON) \
		$(TOP_TILE_LIB_FAST) --outputs items.txt -- env $(TOP_LAYOUT_ENV) $(TOP_FAST_ENV) FLOW_IN=$(TOP_GATE_IN) \
		FLOW_DRC=$(TOP_GATE_DRC) FLOW_OUT=$(ROUTE_GATE)/top $(ROUTER) $(ROUTE_REPORT)
	python3 flow/check_routed.py --report $(ROUTE_GATE)/top/items.txt --pending $(ROUTE_GATE_PENDING) --level top

# The check must fail on each bad report, and on one that it cannot read.
# A case counts only if the check printed its own verdict line, so that a
# crash is not taken for a caught fault. The cases that list their faults in
# a pending file must pass, and fail once the report goes beyond the row's
# figures or the row states none. The top's cases are held to the project's
# own signoff/pending.
ROUTE_GATE_SELFTEST := $(ROUTE_GATE)/selftest
route_gate_check = python3 flow/check_routed.py --report $(2) --pending $(3) --level $(or $(4),tile) \
	> $(ROUTE_GATE_SELFTEST)/$(1).log 2>&1
route_gate_fails = if $(call route_gate_check,$(1),$(2),$(or $(4),$(ROUTE_GATE_CASES)/pending_unrelated),$(5)); then \
		echo "gate-selftest: $(1) passed a bad report"; exit 1; \
	elif ! grep -q -E '$(3)' $(ROUTE_GATE_SELFTEST)/$(1).log; then \
		echo "gate-selftest: $(1) stopped without its verdict, see $(ROUTE_GATE_SELFTEST)/$(1).log"; exit 1; \
	else echo "gate-selftest: $(1) failed as it should"; fi
route_gate_passes = if $(call route_gate_check,$(1),$(2),$(3),$(4)) \
		&& grep -q '^route gate: $(4) passed, 1 listed as pending$$' $(ROUTE_GATE_SELFTEST)/$(1).log; then \
		echo "gate-selftest: $(1) passed with its row"; \
	else echo "gate-selftest: $(1) failed with its row, see $(ROUTE_GATE_SELFTEST)/$(1).log"; exit 1; fi
ROUTE_GATE_FAILED := ^route gate: [1-9][0-9]* failed$$
ROUTE_GATE_UNREAD := ^route gate: could not read

gate-selftest:
	@rm -rf $(ROUTE_GATE_SELFTEST) && mkdir -p $(ROUTE_GATE_SELFTEST)
	@: > $(ROUTE_GATE_SELFTEST)/empty.txt
	@$(call route_gate_fails,drc,$(ROUTE_GATE_CASES)/drc.txt,$(ROUTE_GATE_FAILED))
	@$(call route_gate_fails,setup,$(ROUTE_GATE_CASES)/setup.txt,$(ROUTE_GATE_FAILED))
	@$(call route_gate_fails,unrouted,$(ROUTE_GATE_CASES)/unrouted.txt,$(ROUTE_GATE_FAILED))
	@$(call route_gate_fails,missing,$(ROUTE_GATE_CASES)/missing.txt,$(ROUTE_GATE_UNREAD))
	@$(call route_gate_fails,unparsed,$(ROUTE_GATE_CASES)/unparsed.txt,$(ROUTE_GATE_UNREAD))
	@$(call route_gate_fails,empty,$(ROUTE_GATE_SELFTEST)/empty.txt,$(ROUTE_GATE_UNREAD))
	@$(call route_gate_fails,absent,$(ROUTE_GATE_SELFTEST)/absent.txt,$(ROUTE_GATE_UNREAD))
	@$(call route_gate_fails,unsummed,$(ROUTE_GATE_CASES)/drc_unsummed.txt,$(ROUTE_GATE_UNREAD))
	@$(call route_gate_fails,no-figure,$(ROUTE_GATE_CASES)/drc.txt,$(ROUTE_GATE_FAILED),$(ROUTE_GATE_CASES)/pending_no_figure)
	@$(call route_gate_fails,bad-figure,$(ROUTE_GATE_CASES)/drc.txt,$(ROUTE_GATE_UNREAD),$(ROUTE_GATE_CASES)/pending_bad_figure)
	@$(call route_gate_fails,setup-beyond,$(ROUTE_GATE_CASES)/setup.txt,$(ROUTE_GATE_FAILED),$(ROUTE_GATE_CASES)/pending_setup_beyond)
	@$(call route_gate_fails,notch-extra,$(ROUTE_GATE_CASES)/top_notch_extra.txt,$(ROUTE_GATE_FAILED),$(ROUTE_GATE_PENDING),top)
	@$(call route_gate_passes,listed,$(ROUTE_GATE_CASES)/drc.txt,$(ROUTE_GATE_CASES)/pending_drc,tile)
	@$(call route_gate_passes,setup-listed,$(ROUTE_GATE_CASES)/setup.txt,$(ROUTE_GATE_CASES)/pending_setup,tile)
	@$(call route_gate_passes,notch,$(ROUTE_GATE_CASES)/top_notch.txt,$(ROUTE_GATE_PENDING),top)

# The gate on two copies of the routed tile, each with one segment taken out
# of one signal net's wire. In the first the net's pins fall into two groups,
# and the check must name the net as unrouted. In the second the two pieces
# still meet on a pin, and the tile must pass. This reads the routed tile, so
# it runs after the tile's flow.
ROUTE_GATE_CUT := $(ROUTE_GATE)/selftest_cut
route_gate_cut_check = env $(LAYOUT_ENV) FLOW_LIBS_FAST="$(TILE_LIBS_FAST)" FLOW_IN=$(ROUTE_GATE_CUT)/$(1).odb \
	FLOW_DRC=$(TILE_GATE_DRC) FLOW_OUT=$(ROUTE_GATE_CUT)/$(1) $(ROUTER) $(ROUTE_REPORT) > $(ROUTE_GATE_CUT)/$(1)/log.txt 2>&1; \
	python3 flow/check_routed.py --report $(ROUTE_GATE_CUT)/$(1)/items.txt --pending $(2) --level tile \
	> $(ROUTE_GATE_CUT)/$(1).log 2>&1

gate-cut-selftest:
	@rm -rf $(ROUTE_GATE_CUT) && mkdir -p $(ROUTE_GATE_CUT)/cut $(ROUTE_GATE_CUT)/joined
	@env FLOW_IN=$(TILE_GATE_IN) FLOW_OUT=$(ROUTE_GATE_CUT) $(ROUTER) $(ROUTE_GATE_CASES)/cut_net.tcl \
		> $(ROUTE_GATE_CUT)/cut_net.log 2>&1 \
		|| { echo "gate-cut-selftest: the cut copies were not written, see $(ROUTE_GATE_CUT)/cut_net.log"; exit 1; }
	@grep -E '^(cut|joined):' $(ROUTE_GATE_CUT)/cut_net.log
	@net=$$(cat $(ROUTE_GATE_CUT)/cut_net.txt); \
	if $(call route_gate_cut_check,cut,$(ROUTE_GATE_CASES)/pending_unrelated); then \
		echo "gate-cut-selftest: cut passed with $$net in two pieces"; exit 1; \
	elif grep -q -E '$(ROUTE_GATE_FAILED)' $(ROUTE_GATE_CUT)/cut.log \
		&& grep -q '^route gate: unrouted failed;' $(ROUTE_GATE_CUT)/cut.log \
		&& grep -q -x -F "    $$net is in 2 pieces" $(ROUTE_GATE_CUT)/cut.log; then \
		echo "gate-cut-selftest: cut failed as it should, naming $$net"; \
	else echo "gate-cut-selftest: cut stopped without naming $$net as unrouted, see $(ROUTE_GATE_CUT)/cut.log"; exit 1; fi
	@net=$$(cat $(ROUTE_GATE_CUT)/joined_net.txt); \
	if $(call route_gate_cut_check,joined,$(ROUTE_GATE_PENDING)) \
		&& grep -q '^route gate: tile passed' $(ROUTE_GATE_CUT)/joined.log; then \
		echo "gate-cut-selftest: joined passed with $$net meeting on a pin"; \
	else echo "gate-cut-selftest: joined failed with $$net meeting on a pin, see $(ROUTE_GATE_CUT)/joined.log"; exit 1; fi
