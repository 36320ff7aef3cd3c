# Bad input for the flow check: no clock, so the tile's own registers are
# unclocked as well as its spare flops.
set_max_fanout 24 [current_design]
