# Tree builder limits (laypnr)

# Bound the tree's skew
# Without a limit laypnr spends skew on data paths, and the core_clk budget is 80 ps.
lappend cts_args -max_skew 60
