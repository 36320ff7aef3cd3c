# Settings of release 1.4's metal-only change.

# SPARES
# Cells that the read turn takes from one group, by kind.
set eco1(cells) {NAND2 2 NOR2 1 AOI21 1 INV 1 AO22 1 DFFHQN 1}
# Weight of the pins on the late path through head_free in the choice of
# the group.
set eco1(late_weight) 2
# Leaf nets of the ungated register tree.
set eco1(leaf_pattern) clock_leaf_*_clk

# ROUTING
# Layers of the nets that are routed anew. Every layer from M5 up is held.
set eco1(layers) M2-M4
