# With no skew allowed on purpose, laypnr's tree builder balances every register and its
# setup and hold repairs leave the tree as built.
lappend tree_options -max_skew 0

# The leaves aim at the clock pins' limit alone, 154 ps of slew at the slow corner, which is
# about 100 ps at the typical one against sign-off's 150 ps. An aim of 100 ps reaches the leaves
# about 0.4 ns sooner but draws about 1.5 mW more in the tree (run tree1), so it is not given.
