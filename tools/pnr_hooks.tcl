# options of laypnr beyond OpenROAD's, for the flow scripts that source this file

# clock tree
# The tree builder spends skew on data paths unless -max_skew bounds it, so the bound leaves 20 ps of
# the 80 ps budget to routing. It also copies clock muxes and gates, which would then stand outside
# their wrappers in any threshold, and may pick inverters.
set cts_tool_options {-max_skew 60 -no_gate_clones -no_inverters}

# the top's trees take the same options, and no tree waits for a later one, which would undo the
# SRAMs' early offset
set top_cts_tool_options [concat $cts_tool_options -no_tree_balance]
