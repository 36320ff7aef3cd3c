# Outline of the 16-lane derivative, read over the block's. The width sets
# the tile's rows at its utilization and then the south region at the top's,
# so that both levels meet their targets of 68% and 62%.

set block(width) 256.4
set block(aspect) 1.25

set lanes(count) 8
set lanes(control_width) 24.0
