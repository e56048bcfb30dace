# Scan shift and four-state checks of the tile and the top

SIMULATOR ?= tools/simulate
GATE_SIMULATOR ?= tools/simulate_gates

check_design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# Netlists and sources under test. Each can be pointed at a copy to show
# that the check fails on it.
CHECK_TILE_NETLIST ?= build/tile/place/placed.v
CHECK_TOP_NETLIST ?= build/top/place/placed.v
XCHECK_TILE_RTL ?= $(call check_design_files,designs/kab_tile.json)
XCHECK_TOP_RTL ?= $(call check_design_files,designs/kamsack_abe.json)

CHECK_CLOCK_GATE := tb/models/ICGx1_ASAP7_75t_R.v
CHECK_MACROS := tb/models/fakeram_256x128.v tb/models/fakeram7_64x256.v tb/models/fakeregfile_64x64.v

# The kit's cell models, copied for each Vt. The clock gate is our own model.
CHECK_CELLS := $(foreach vt,R L SL,build/scan/cells/asap7_cells_$(vt).v)
CHECK_CELL_OPTIONS = $(addprefix --cells ,$(CHECK_CELLS))

$(CHECK_CELLS) &: tests/scan/cell_models.py
	python3 tests/scan/cell_models.py --drop ICGx1_ASAP7_75t_R --out build/scan/cells

.PHONY: scan-tile scan-top xcheck-tile xcheck-top

# Scan shift. A flop left off its chain shortens the chain without breaking
# it, so the lengths must also add up to every scan flop of the netlist.
scan-tile: $(CHECK_CELLS)
	$(GATE_SIMULATOR) --top kab_tile_scan_tb --out build/scan/tile $(CHECK_CELL_OPTIONS) \
		rtl/kab_pkg.sv $(CHECK_CLOCK_GATE) $(CHECK_TILE_NETLIST) \
		tests/scan/scan_check_pkg.sv tests/scan/kab_tile_scan_tb.sv
	python3 tests/scan/chain_total.py --log build/scan/tile/simulate.log --top kab_tile $(CHECK_TILE_NETLIST)

# The top's netlist holds the tiles as instances, so the tile's netlist goes
# under it and chains 0 to 63 run through real tiles.
scan-top: $(CHECK_CELLS)
	$(GATE_SIMULATOR) --top kamsack_abe_scan_tb --out build/scan/top $(CHECK_CELL_OPTIONS) \
		rtl/kab_pkg.sv $(CHECK_CLOCK_GATE) $(CHECK_MACROS) $(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST) \
		tests/scan/scan_check_pkg.sv tests/scan/kamsack_abe_scan_tb.sv
	python3 tests/scan/chain_total.py --log build/scan/top/simulate.log --top kamsack_abe \
		$(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST)

# four-state reset, on the sources and on the placed netlist
xcheck-tile: $(CHECK_CELLS)
	$(SIMULATOR) --top kab_tile_xcheck_tb --out build/xcheck/tile_rtl \
		$(CHECK_CLOCK_GATE) $(XCHECK_TILE_RTL) tests/xcheck/kab_tile_xcheck_tb.sv
	$(GATE_SIMULATOR) --top kab_tile_xcheck_tb --out build/xcheck/tile_netlist $(CHECK_CELL_OPTIONS) \
		rtl/kab_pkg.sv $(CHECK_CLOCK_GATE) $(CHECK_TILE_NETLIST) tests/xcheck/kab_tile_xcheck_tb.sv

# Both pins, then the fabric pin alone, which is all that power-up needs.
# Each run has its own seed and so its own clock phase.
xcheck-top: $(CHECK_CELLS)
	$(SIMULATOR) --top kamsack_abe_xcheck_tb --out build/xcheck/top_rtl_both --seed 1 --plusarg +reset=both \
		$(CHECK_CLOCK_GATE) $(CHECK_MACROS) $(XCHECK_TOP_RTL) tests/xcheck/kamsack_abe_xcheck_tb.sv
	$(SIMULATOR) --top kamsack_abe_xcheck_tb --out build/xcheck/top_rtl_fabric --seed 2 --plusarg +reset=fabric \
		$(CHECK_CLOCK_GATE) $(CHECK_MACROS) $(XCHECK_TOP_RTL) tests/xcheck/kamsack_abe_xcheck_tb.sv
	$(GATE_SIMULATOR) --top kamsack_abe_xcheck_tb --out build/xcheck/top_netlist_both --seed 3 --plusarg +reset=both \
		$(CHECK_CELL_OPTIONS) rtl/kab_pkg.sv $(CHECK_CLOCK_GATE) $(CHECK_MACROS) \
		$(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST) tests/xcheck/kamsack_abe_xcheck_tb.sv
	$(GATE_SIMULATOR) --top kamsack_abe_xcheck_tb --out build/xcheck/top_netlist_fabric --seed 4 --plusarg +reset=fabric \
		$(CHECK_CELL_OPTIONS) rtl/kab_pkg.sv $(CHECK_CLOCK_GATE) $(CHECK_MACROS) \
		$(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST) tests/xcheck/kamsack_abe_xcheck_tb.sv
