# Options of the router's own that the layout stages pass on, sourced by
# flow/common/open.tcl when FLOW_TOOL_OPTIONS names this file

# Setup repair on the top's clock and route stages
# With setup missed before detailed routing, repair_timing sizes all cells
# together and buffers nets that switching neighbours might slow down,
# which no limit asks for: on the top it added 19,317 buffers and resized
# 12,062 cells to mend 21 endpoints. -few_cells changes the cells of the
# failing paths alone.
set setup_repair_options {-few_cells}
