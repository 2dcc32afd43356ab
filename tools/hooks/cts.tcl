# the tree builder's own skew bound, in ps, from the flow's tree_skew
set tree_tool_options [list -max_skew $tree_skew]
