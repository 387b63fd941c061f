# With no skew allowed on purpose, laypnr's tree builder balances every register and its
# setup and hold repairs leave the tree as built.
lappend tree_options -max_skew 0
