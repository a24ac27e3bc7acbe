source $::env(FLOW_DIR)/common.tcl

# the level's final database at FF with the parasitics of its set, timed with its own functional constraints
set ::clock_tree_built 1
load_stage FF $::env(SDC_FILE)
read_spef $::env(PARASITICS)

# the worst hold path into a register on the free clk_core branch, with both clock paths written out, so that the
# root gate of the branch shows whether its delay is counted
set gate [get_cells u_clocks.u_gate_free.u_icg]
puts "free branch root gate [get_full_name $gate] ([get_property $gate ref_name]), $level at FF"
report_checks -path_delay min -to [get_clocks clk_core_free] -format full_clock_expanded -fields {slew cap} -digits 2
