# Bad input for the flow check: no clock, so every register of the tile is
# unclocked.
set_max_fanout 24 [current_design]
