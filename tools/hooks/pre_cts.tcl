# Tree limits for the router

# Bound the skew, which the tree builder otherwise spends on data paths
lappend tree_options -max_skew $clock_skew_budget
