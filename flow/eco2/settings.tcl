# Settings of release 2.1's metal-only change.

# SPARES
# Cells that the store pacing takes, by kind, from the group nearest issue
# and from the one nearest the store staging.
set eco2(issue_cells) {AO22 1 INV 1 NOR2 1 SDFH 2}
set eco2(store_cells) {NAND2 1}
# Weight of the pins on the issue path through slot_free in the choice of
# the group.
set eco2(late_weight) 2

# ROUTING
# Layers of the nets that are routed anew. Every layer from M5 up is held.
set eco2(layers) M2-M4
# Routed nets with wire within this many um of the change's cells hold
# their wires while the new wires are routed.
set eco2(keep_margin) 10
